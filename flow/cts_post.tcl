# After the clock tree: macro clocks, constraints against the built tree, timing repair

source [file join [file dirname [info script]] stage_report.tcl]
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A clock buffer fed from source that takes over the given clock pins, placed
# at their centre; detailed placement legalizes it later.
proc insert_clock_buffer {master source iterms name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Offset of each register clock pin from its clock's mean arrival at SS
proc clock_offsets {} {
  estimate_parasitics -placement
  set offsets [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set latencies [lmap corners [dict values $pins] {dict get $corners slow}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict for {pin corners} $pins {
      dict set offsets [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] - $mean}]
    }
  }
  return $offsets
}

# The clock gate that a clock net hangs below, through tree buffers only
proc clock_gate_above {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {$master ni $::env(CTS_BUF_LIST)} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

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
# Each pin gets a copy of the nearest leaf buffer, fed from the same net and
# placed at the pin, so the macro is clocked with the registers around it.
# The copy drives the pin alone. The codeword buffer's two clock pins on a
# register leaf gave its 12 registers 71 ps of clock slew at TT.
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

# Gated branches against the free tree
# The tree builder balances each gated branch in itself but places the gates
# coarsely: at SS the branches' mean arrivals spread from 290 to 414 ps while
# each branch spans a few ps. A gate whose registers arrive on average more
# than 12 ps before their clock's mean gets BUFx4 buffers in front of its
# clock pin, about one for each 25 ps. One more than 12 ps after it moves up
# to the net above the tree buffer that drives it, past any chain of delay
# buffers that the tree builder put there, and back again if the next round
# finds it no nearer the mean, since the upper net can be far away.
# A moved gate gets a BUFx8 of its own at its clock pin. Hung on the upper
# net directly, 30 gates shared one net 79 x 113 um wide, and their clock
# pins saw 185 ps of slew at TT.
set_propagated_clock [all_clocks]
set gate_limit 12e-12
set delay_buffers 0
set lifted 0
set returned 0
set lifts [dict create]
set settled {}
for {set round 0} {$round < 4} {incr round} {
  set gate_offsets [dict create]
  dict for {iterm offset} [clock_offsets] {
    set gate [clock_gate_above [$iterm getNet]]
    if {$gate ne ""} {
      dict lappend gate_offsets $gate $offset
    }
  }
  set moved [dict create]
  dict for {gate offsets} $gate_offsets {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set clock_pin [$gate findITerm CLK]
    if {[dict exists $lifts $gate]} {
      lassign [dict get $lifts $gate] original before
      if {abs($offset) >= abs($before)} {
        set lift_net [$clock_pin getNet]
        set lift_buffer [[$lift_net getFirstOutput] getInst]
        $clock_pin disconnect
        $clock_pin connect $original
        odb::dbInst_destroy $lift_buffer
        odb::dbNet_destroy $lift_net
        lappend settled $gate
        incr returned
        continue
      }
    }
    if {$round == 3} {
      continue
    }
    if {$offset < -$gate_limit} {
      for {set count [expr {max(1, round(-$offset / 25e-12))}]} {$count > 0} {incr count -1} {
        insert_clock_buffer BUFx4_ASAP7_75t_L [$clock_pin getNet] [list $clock_pin] gate_$delay_buffers
        incr delay_buffers
      }
    } elseif {$offset > $gate_limit && $gate ni $settled} {
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tree_buffers
          && ![string match clkbuf_lift_* [[$driver getInst] getName]]} {
        set upper [[[$driver getInst] findITerm A] getNet]
        while {[llength [$upper getITerms]] == 2} {
          set chain [$upper getFirstOutput]
          if {$chain eq "NULL" || [[[$chain getInst] getMaster] getName] ni $tree_buffers} {
            break
          }
          set upper [[[$chain getInst] findITerm A] getNet]
        }
        dict set moved $gate [list [$clock_pin getNet] $offset]
        insert_clock_buffer BUFx8_ASAP7_75t_L $upper [list $clock_pin] lift_$lifted
        incr lifted
      }
    }
  }
  set lifts $moved
  puts "Clock tree: round $round, [dict size $gate_offsets] gates, $delay_buffers delay buffers,\
    $lifted gates moved up and $returned back so far"
}

# Leaves against the tree
# A leaf that clocks no gate or macro and arrives on average more than 20 ps
# before its clock's mean gets one more BUFx8 level. One more than 20 ps after
# it is fed from the net above its parent buffer, at most four leaves a net,
# and goes back if the second round finds it no nearer the mean.
set leaf_limit 20e-12
set slowed 0
set raised 0
set lowered 0
set raises [dict create]
for {set round 0} {$round < 2} {incr round} {
  set leaf_offsets [dict create]
  dict for {iterm offset} [clock_offsets] {
    dict lappend leaf_offsets [$iterm getNet] $offset
  }
  set raised_from [dict create]
  dict for {net offsets} $leaf_offsets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set leaf [$driver getInst]
    if {[dict exists $raises $leaf]} {
      lassign [dict get $raises $leaf] original before
      if {abs($offset) >= abs($before)} {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $original
        incr lowered
      }
      continue
    }
    set sinks {}
    set gates 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        incr gates [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
      }
    }
    if {$gates > 0} {
      continue
    }
    if {$offset < -$leaf_limit} {
      insert_clock_buffer BUFx8_ASAP7_75t_L $net $sinks leaf_$slowed
      incr slowed
    } elseif {$offset > $leaf_limit && $round == 0} {
      set parent [[[$leaf findITerm A] getNet] getFirstOutput]
      if {$parent eq "NULL" || [[[$parent getInst] getMaster] getName] ni $tree_buffers} {
        continue
      }
      set source [[[$parent getInst] findITerm A] getNet]
      if {[dict exists $raised_from $source] && [dict get $raised_from $source] >= 4} {
        continue
      }
      dict incr raised_from $source
      dict set raises $leaf [list [[$leaf findITerm A] getNet] $offset]
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $source
      incr raised
    }
  }
  puts "Clock tree: round $round, $slowed leaves one level down, $raised one level up and $lowered back so far"
}

# Scan chains along the trees
source [file join [file dirname [info script]] scan_reorder.tcl]
global_connect

# Port registers near the mean
# The port budgets count from the mean clock arrival, and every register on a
# port path must be clocked within 30 ps of it. Port registers clocked more
# than 15 ps early at SS get a buffer behind their leaf, one for each 12
# registers so that it adds about one buffer delay. Those more than 15 ps late
# get a copy of their leaf buffer fed from the net above the leaf's parent
# buffer, again one for each 12, which skips one buffer level. Moving the
# registers themselves up a level hung a whole gated branch on one buffer.
set port_registers [port_registers]
set early [dict create]
set late [dict create]
dict for {iterm offset} [clock_offsets] {
  if {![dict exists $port_registers [[$iterm getInst] getName]] || abs($offset) < 15e-12} {
    continue
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
    continue
  }
  if {$offset < 0} {
    dict lappend early [$iterm getNet] $iterm
  } else {
    dict lappend late [$iterm getNet] $iterm
  }
}
set delayed 0
dict for {net iterms} $early {
  for {set first 0} {$first < [llength $iterms]} {incr first 12} {
    insert_clock_buffer BUFx4_ASAP7_75t_L $net [lrange $iterms $first [expr {$first + 11}]] port_$delayed
    incr delayed
  }
}
set advanced 0
set kept 0
dict for {net iterms} $late {
  set leaf [[$net getFirstOutput] getInst]
  set parent [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || [[[$parent getInst] getMaster] getName] ni $tree_buffers} {
    incr kept [llength $iterms]
    continue
  }
  set source [[[$parent getInst] findITerm A] getNet]
  for {set first 0} {$first < [llength $iterms]} {incr first 12} {
    insert_clock_buffer [[$leaf getMaster] getName] $source [lrange $iterms $first [expr {$first + 11}]] port_late_$advanced
    incr advanced
  }
}
puts "Clock tree: [llength [concat {*}[dict values $early]]] early port registers behind $delayed buffers,\
  [llength [concat {*}[dict values $late]]] late ones on $advanced leaf copies a level up, $kept left where they are"

# Clock fanout
# Every clock net, below a gate too, must end in leaves of at most 32 clock
# pins. A net over that gets BUFx8 leaves, one for each 16 pins in order of
# location, so no gated branch hangs on a single buffer.
set leaf_limit 32
set split 0
set widest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set widest [expr {max($widest, [llength $sinks])}]
  if {[llength $sinks] <= $leaf_limit} {
    continue
  }
  set sinks [lsort -integer -index 1 $sinks]
  set strips [expr {int(ceil(sqrt([llength $sinks] / 16.0)))}]
  set strip_size [expr {int(ceil([llength $sinks] / double($strips)))}]
  for {set strip 0} {$strip < [llength $sinks]} {incr strip $strip_size} {
    set column [lsort -integer -index 2 [lrange $sinks $strip [expr {$strip + $strip_size - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first 16} {
      set group [lmap sink [lrange $column $first [expr {$first + 15}]] {lindex $sink 0}]
      insert_clock_buffer BUFx8_ASAP7_75t_L $net $group split_$split
      incr split
    }
  }
  puts "Clock tree: [$net getName] had [llength $sinks] clock pins, split behind BUFx8 leaves"
}
puts "Clock tree: widest clock net had $widest clock pins, $split leaf buffers added"

global_connect
detailed_placement
estimate_parasitics -placement

# Constraints against the built tree
# The SDC sets its port budgets from the mean clock arrival once
# ::clock_tree_built is set. The flow has unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(DSTC_FLOW_SDC)
set_propagated_clock [all_clocks]

# Electrical repair
# Placement left nets such as one BUFx24 driving 160 loads, which the slew
# limit alone did not catch on estimated wires.
set_max_fanout $::env(DSTC_MAX_FANOUT) [current_design]
set_max_transition $::env(DSTC_MAX_TRANSITION) [current_design]
repair_design_helper

# Timing repair, setup at the slow corner and hold at both
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage_timing 4_cts
