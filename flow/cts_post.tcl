# After the clock tree: macro clocks, constraints against the built tree, timing repair

source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register tree leaves
# A leaf is a tree buffer that clocks registers. The search stops at clock
# gates, so no macro is hung on a gated branch.
set tree_buffers $::env(CTS_BUF_LIST)
set leaves [dict create]
foreach root [lsort -unique [lmap entry $::dstc_macro_clock_pins {lindex $entry 2}]] {
  set nets [list [$block findNet $root]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] in $tree_buffers} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set clocks_registers 1
      }
    }
    set driver [$net getFirstOutput]
    if {$clocks_registers && $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tree_buffers} {
      dict lappend leaves $root [$driver getInst]
    }
  }
}

# Macro clock pins on the register tree
# Each pin joins the nearest leaf, so the macro is clocked with the registers
# around it. Beyond 25 um a copy of that leaf buffer, fed from the same net,
# stands at the pin and drives it alone.
set reach [expr {25 * $dbu}]
set copies 0
foreach entry $::dstc_macro_clock_pins {
  lassign $entry inst_name pin_name root
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach leaf [dict get $leaves $root] {
    set box [$leaf getBBox]
    set leaf_distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest eq "" || $leaf_distance < $distance} {
      set nearest $leaf
      set distance $leaf_distance
    }
  }
  if {$nearest eq ""} {
    error "clock tree: no register leaf of $root for $inst_name/$pin_name"
  }

  if {$distance <= $reach} {
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "Clock tree: %s/%s on %s, %.1f um away" $inst_name $pin_name [$nearest getName] [expr {$distance / double($dbu)}]]
    continue
  }
  set copy [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_$copies"]
  set net [odb::dbNet_create $block "clknet_macro_$copies"]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$nearest findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $iterm connect $net
  $copy setLocation $pin_x $pin_y
  $copy setPlacementStatus PLACED
  puts [format "Clock tree: %s/%s on clkbuf_macro_%d, a copy of %s %.1f um away" $inst_name $pin_name $copies \
    [$nearest getName] [expr {$distance / double($dbu)}]]
  incr copies
}

# Scan chains along the trees
source [file join [file dirname [info script]] scan_reorder.tcl]
global_connect

# Port registers near the mean
# The port budgets count from the mean clock arrival, and every register on a
# port path must be clocked within 30 ps of it. Port registers clocked more
# than 15 ps early at SS get a buffer behind their leaf, one for each 12
# registers so that it adds about one buffer delay. Those more than 15 ps late
# move up to the net that feeds their leaf.
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set port_registers [port_registers]
set early [dict create]
set late {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set latencies [lmap corners [dict values $pins] {dict get $corners slow}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set offset [expr {[dict get $corners slow] - $mean}]
    if {![dict exists $port_registers [[$iterm getInst] getName]] || abs($offset) < 15e-12} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
      continue
    }
    if {$offset < 0} {
      dict lappend early [[$iterm getNet] getName] $pin
    } else {
      lappend late [list $iterm [[[$driver getInst] findITerm A] getNet]]
    }
  }
}
set delayed 0
dict for {net_name pins} $early {
  for {set first 0} {$first < [llength $pins]} {incr first 12} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net_name] -load_pins [lrange $pins $first [expr {$first + 11}]] \
      -buffer_name clkbuf_port_$delayed -net_name clknet_port_$delayed
    incr delayed
  }
}
foreach entry $late {
  lassign $entry iterm parent
  $iterm disconnect
  $iterm connect $parent
}
puts "Clock tree: [llength [concat {*}[dict values $early]]] early port registers behind $delayed buffers, [llength $late] late ones moved up"

global_connect
detailed_placement
estimate_parasitics -placement

# Constraints against the built tree
# The SDC sets its port budgets from the mean clock arrival once
# ::clock_tree_built is set. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(DSTC_FLOW_SDC)
set_propagated_clock [all_clocks]

# Timing repair, setup at the slow corner and hold at both
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage_timing 4_cts
