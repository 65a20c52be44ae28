# Detailed routing of an ECO's changed nets in a window of the routed database

# The detailed router run on the whole routed database redoes pin access for
# every cell, reads every net's guides, visits the whole die in each pass and
# can stop with DRT-1231 on kept wires far from the change. So the changed nets
# are routed in a scratch session that holds only the cells around them, with
# every other net held there as special wiring, and their wires are copied back
# into this database. Nets whose wires on M1 and M2 cover a new cell's pins are
# routed again with them, and are returned in the list.
set ::dstc_eco_window_script [file join [file dirname [file normalize [info script]]] eco_route_window.py]

proc dstc_eco_route {changed_nets threads report_prefix} {
  set block [ord::get_db_block]

  # Changed nets without wires
  set stream [open ${report_prefix}_changed_nets.txt w]
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $stream $name
  }
  close $stream

  # Scratch session on the window
  # The window is the changed nets' cells and 4 um around them.
  write_db ${report_prefix}_window_in.odb
  set routed_odb ${report_prefix}_window_routed.odb
  file delete -force $routed_odb ${routed_odb}.nets
  set start [clock seconds]
  if {[catch {exec openroad -python -no_splash -exit $::dstc_eco_window_script ${report_prefix}_window_in.odb \
      ${report_prefix}_changed_nets.txt $routed_odb $report_prefix $threads 4000 \
      >& ${report_prefix}_window.log} message]} {
    error "ECO route: scratch session failed ($message), see ${report_prefix}_window.log"
  }
  puts "ECO route: scratch session took [expr {[clock seconds] - $start}] s"
  set stream [open ${report_prefix}_window.log]
  set log [read $stream]
  close $stream
  set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $log]
  if {$counts eq "" || ![regexp {Complete detail routing} $log]} {
    error "ECO route: detailed routing did not end, see ${report_prefix}_window.log"
  }
  set violations [lindex $counts end]
  if {$violations != 0} {
    error "ECO route: $violations violations left in the window, see ${report_prefix}_drc.rpt"
  }
  set stream [open ${routed_odb}.nets]
  set routed_nets [split [string trim [read $stream]] "\n"]
  close $stream

  # Wires copied back
  dstc_eco_copy_wires $routed_odb $routed_nets

  puts "ECO route: [llength $changed_nets] changed nets and [expr {[llength $routed_nets] - [llength $changed_nets]}]\
    nets over new cells routed, $violations violations"
  return $routed_nets
}

# Copies the wires of the named nets from a database file into this one
# A patch's (RECT) four offsets are read from the wire's data, since the
# decoder's getRect cannot be called from Tcl.
proc dstc_eco_copy_wires {source_odb net_names} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $source_odb
  set source_block [[$source_db getChip] getBlock]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  foreach name $net_names {
    set net [$block findNet $name]
    set source_net [$source_block findNet $name]
    if {$net eq "NULL" || $source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      error "ECO route: net $name has no wires in $source_odb"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set source_wire [$source_net getWire]
    $encoder begin [odb::dbWire_create $net]
    $decoder begin $source_wire
    set junctions [dict create]
    while {[set opcode [$decoder next]] != 12} {
      switch $opcode {
        0 {
          $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
        }
        1 {
          $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
        }
        4 {
          lassign [$decoder getPoint] x y
          dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
        }
        5 {
          lassign [$decoder getPoint_ext] x y extension
          dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
        }
        7 {
          set via [$tech findVia [[$decoder getTechVia] getName]]
          dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
        }
        8 {
          set index [$decoder getJunctionId]
          set offsets {}
          for {set k 0} {$k < 4} {incr k} {
            lappend offsets [$source_wire getData [expr {$index + $k}]]
          }
          $encoder addRect {*}$offsets
        }
        9 - 10 {
        }
        default {
          error "ECO route: wire opcode $opcode on net $name is not copied"
        }
      }
    }
    $encoder end
  }
  odb::dbDatabase_destroy $source_db
}
