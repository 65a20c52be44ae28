# Last timing misses of the routed database, repaired and routed incrementally

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_routed.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]

# Extracted parasitics at each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}

# Constraints against the routed tree
# The port budgets count from the mean clock arrival, which the SDC finds
# again on the extracted clock nets. The SDC that the tree step wrote names
# the register that was nearest the mean before routing.
set ::clock_tree_built 1
read_sdc $::env(DSTC_FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage_timing 6_0_routed

# Worst slack over the corners, in ps
proc eco_worst_slack {kind} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    set slack [expr {1e12 * [sta::worst_slack_scene $corner $kind]}]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Without new wires first
# Where hold needs no repair, setup is repaired by swapping cells for others
# of the same footprint (a threshold-voltage flavour of the same cell, whose
# pins lie where the old one's did). No wire changes, so the routed database
# stays routed and only its GDS and extraction are made again.
# The resizer's swaps are only chosen here: a swap made by repair_timing
# left the swapped cell's nets without wires (closure-2-eco, two nets),
# while odb's swapMaster alone keeps them (flow/eco_swap.tcl checks it); the
# resizer and the global router's update on its swaps were not told apart.
# The chosen swaps are written to 6_0_eco_swaps.txt, and
# flow/eco_swap.tcl applies them to the routed database in a session of its
# own, by odb alone, and checks that every net keeps its wires.
set eco_routed 1
# The global router's view of the nets is built first: the resizer reports
# each swapped cell's nets to it, and without it openroad stops on a
# segmentation fault in grt::GlobalRouter::addDirtyNet. Its routes change no
# wire of the database.
source [file join [file dirname [info script]] grt_pre.tcl]
global_route -congestion_iterations 30
if {[eco_worst_slack min] >= $::env(DSTC_ECO_HOLD_MARGIN)} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  # Threshold-voltage swaps only: with the approved list set, sizing within a
  # footprint also offered wider cells (BUFx2 to BUFx3), which need legalization.
  repair_timing -setup -setup_margin 0 -match_cell_footprint -sequence vt_swap -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  set setup_after [eco_worst_slack max]
  set hold_after [eco_worst_slack min]
  puts [format "ECO: swaps of the same footprint: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
  if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "ECO: a repair without new wires added or removed cells"
  }
  if {$setup_after >= 0 && $hold_after >= $::env(DSTC_ECO_HOLD_MARGIN)} {
    set eco_routed 0
    set swaps {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters_before $name]} {
        error "ECO: a repair without new wires renamed or added $name"
      }
      set master [[$inst getMaster] getName]
      if {$master ne [dict get $masters_before $name]} {
        lappend swaps "$name [dict get $masters_before $name] $master"
      }
    }
    set stream [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
    puts $stream "# instance, cell before, cell after: swaps chosen by flow/eco.tcl, applied by flow/eco_swap.tcl"
    foreach line $swaps {
      puts $stream $line
    }
    close $stream
    puts "ECO: [llength $swaps] swaps of the same footprint written to 6_0_eco_swaps.txt; no wire changes"
    # Nothing of this session is written: its database has lost the wires of
    # the swapped cells' nets.
    exit 0
  }
}

if {$eco_routed} {
  # Global routes of the routed nets, so that new and changed nets get guides
  # The router keeps the wires it finds and routes only nets without one.
  remove_fillers
  global_route -start_incremental

  # Repair on the extracted figures
  # Unchanged cells are locked, so that legalization moves only new and resized
  # cells and the routed wires around them stay valid.
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $::env(DSTC_ECO_HOLD_MARGIN)
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  puts "ECO: [llength $changed] cells added or resized"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # Wires of every net that touches a changed cell are routed again
  # Nets that repair rebuilt have lost their wires already.
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }

  # Nets of pins that the router found no access to in an earlier try
  # flow/eco_run.sh lists them from that try's DRT-1231 lines.
  set listed 0
  if {[info exists ::env(DSTC_ECO_PINS)] && [file exists $::env(DSTC_ECO_PINS)]} {
    set stream [open $::env(DSTC_ECO_PINS)]
    set names [split [string trim [read $stream]] "\n"]
    close $stream
    foreach pin $names {
      if {$pin eq ""} {
        continue
      }
      set cut [string last / $pin]
      set owner [string range $pin 0 [expr {$cut - 1}]]
      set term [string range $pin [expr {$cut + 1}] end]
      if {$owner eq "PIN"} {
        set bterm [$block findBTerm $term]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
      } else {
        set inst [$block findInst $owner]
        if {$inst eq "NULL"} {
          error "ECO: listed pin $pin has no instance"
        }
        set net [[$inst findITerm $term] getNet]
      }
      if {$net eq "NULL"} {
        error "ECO: listed pin $pin has no net"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr listed
      }
    }
  }
  puts "ECO: wires of $rerouted more nets removed, and of $listed nets of listed pins"
  global_route -end_incremental
  global_connect

  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

report_stage_timing 6_0_eco
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
