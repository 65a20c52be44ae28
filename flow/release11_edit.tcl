# Release 1.1: counters cleared by COUNTER_CLEAR, edited into release 1.0's
# routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_release10.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set counters 13
set width 32

# Timing before the change
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_release10.spef
}
set ::clock_tree_built 1
read_sdc $::env(DSTC_FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage_timing 6_0_release10

# Netlist queries
proc find_flop {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "ECO: no flop $name"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "ECO: [$inst getName] drives no net"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

# Gates in the fan-in of the given input pins, up to flops and ports
proc fanin_cone {iterms} {
  set cone [dict create]
  set work $iterms
  while {[llength $work] > 0} {
    set iterm [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_logic $driver] || [dict exists $cone [$driver getName]]} {
      continue
    }
    dict set cone [$driver getName] $driver
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend work $input
      }
    }
  }
  return $cone
}

# Flop pins and ports reached from a gate's output through logic
proc fanout_ends {inst} {
  set ends [dict create]
  set seen [dict create]
  set work [list $inst]
  while {[llength $work] > 0} {
    set gate [lindex $work end]
    set work [lrange $work 0 end-1]
    set net [output_net $gate]
    if {[llength [$net getBTerms]] > 0} {
      dict set ends PORT 1
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {![is_logic $load]} {
        dict set ends "[$load getName]/[[$sink getMTerm] getName]" 1
      } elseif {![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        lappend work $load
      }
    }
  }
  return [dict keys $ends]
}

# Release 1.0's cells and nets
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# New cells and nets
set added {}
set new_nets {}
set changed_nets [dict create]

proc add_gate {master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "ECO: could not create $name"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# A net takes its driver's name with _net added, since a netlist can't give
# a cell and a net one name.
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  if {$net eq "NULL"} {
    error "ECO: could not create net $name"
  }
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Access from the APB bridge
# The bridge's flops are scan flops with QN only, so each net below carries
# the inverse of the register.
proc bridge_qn {name} {
  return [[[find_flop "u_apb_bridge.$name" ] findITerm QN] getNet]
}
set request_n [bridge_qn {reg_request$_SDFF_PP0_}]
set write_n [bridge_qn {reg_write$_DFFE_PP_}]
for {set bit 0} {$bit < 12} {incr bit} {
  set address_n($bit) [bridge_qn "reg_address\\\[$bit\\\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < $counters} {incr bit} {
  set data_n($bit) [bridge_qn "reg_write_data\\\[$bit\\\]\$_DFFE_PP_"]
}

# Counter flops
for {set index 0} {$index < $counters} {incr index} {
  for {set bit 0} {$bit < $width} {incr bit} {
    set flop($index,$bit) [find_flop "u_regfile/counter\\\[$index\\\]\\\[$bit\\\]\$_SDFF_PP0_"]
  }
}

# Decode of a write to COUNTER_CLEAR (0x03C)
# Each gate stands by the flops it reads, because their QN nets also carry
# the read multiplexer's address, whose paths have the least setup room.
# The clear of each counter stands by the counter: placed by the bridge, it
# released bridge nets for rerouting whose shorter wires took hold room.
proc driver_centre {nets} {
  return [centre [lmap net $nets {net_driver $net}]]
}

set hit_parts {}
foreach {cell inputs} [list \
    NOR3x1_ASAP7_75t_L [list $request_n $write_n $address_n(5)] \
    NOR3x1_ASAP7_75t_L [list $address_n(4) $address_n(3) $address_n(2)] \
    AND4x1_ASAP7_75t_L [list $address_n(11) $address_n(10) $address_n(9) $address_n(8)] \
    AND4x1_ASAP7_75t_L [list $address_n(7) $address_n(6) $address_n(1) $address_n(0)]] {
  set part [llength $hit_parts]
  set gate [add_gate $cell "u_regfile/counter_clear_decode_$part" [driver_centre $inputs]]
  foreach pin {A B C D} net $inputs {
    if {$net ne ""} {
      connect $gate $pin $net
    }
  }
  set net [add_net "u_regfile/counter_clear_decode_$part"]
  connect $gate Y $net
  lappend hit_parts $net
}
set decode_at [driver_centre $hit_parts]
set gate [add_gate AND4x2_ASAP7_75t_L u_regfile/counter_clear_hit $decode_at]
foreach pin {A B C D} net $hit_parts {
  connect $gate $pin $net
}
set hit [add_net u_regfile/counter_clear_hit]
connect $gate Y $hit
set gate [add_gate INVx3_ASAP7_75t_L u_regfile/counter_clear_hit_n $decode_at]
connect $gate A $hit
set hit_n [add_net u_regfile/counter_clear_hit_n]
connect $gate Y $hit_n

# Each counter's next state from its value forced to zero while it clears
# The value enters the counter's own next-state logic through an OR with
# the clear (QN is the inverse of the value). Gates of that logic that also
# feed the read data are cloned, so that reads still see the counter.
set gated_pins 0
set cloned 0
for {set index 0} {$index < $counters} {incr index} {
  set flops {}
  set d_pins [dict create]
  set qn_bit [dict create]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend flops $flop($index,$bit)
    dict set d_pins "[$flop($index,$bit) getName]/D" 1
    dict set qn_bit [[$flop($index,$bit) findITerm QN] getNet] $bit
  }
  set cone [fanin_cone [lmap flop_inst $flops {$flop_inst findITerm D}]]

  # Gates of the cone below the counter's own value, pure when they feed only
  # the counter's next state
  set below [dict create]
  set work {}
  foreach net [dict keys $qn_bit] {
    foreach sink [$net getITerms] {
      set load [$sink getInst]
      if {[$sink isInputSignal] && [dict exists $cone [$load getName]]} {
        lappend work $load
      }
    }
  }
  while {[llength $work] > 0} {
    set gate [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $below [$gate getName]]} {
      continue
    }
    set pure 1
    foreach end [fanout_ends $gate] {
      if {![dict exists $d_pins $end]} {
        set pure 0
        break
      }
    }
    dict set below [$gate getName] $pure
    foreach sink [[output_net $gate] getITerms] {
      set load [$sink getInst]
      if {[$sink isInputSignal] && [dict exists $cone [$load getName]]} {
        lappend work $load
      }
    }
  }

  # Clear of this counter
  set gate [add_gate NOR2x2_ASAP7_75t_L "u_regfile/counter_clear_$index" [centre $flops]]
  connect $gate A $hit_n
  connect $gate B $data_n($index)
  set clear [add_net "u_regfile/counter_clear_$index"]
  connect $gate Y $clear

  # Value forced to zero, as QN forced to one
  array unset kept
  for {set bit 0} {$bit < $width} {incr bit} {
    set qn [[$flop($index,$bit) findITerm QN] getNet]
    set box [$flop($index,$bit) getBBox]
    set gate [add_gate OR2x2_ASAP7_75t_L "u_regfile/counter_kept_${index}_$bit" [list [$box xMin] [$box yMin]]]
    connect $gate A $qn
    connect $gate B $clear
    set kept($qn) [add_net "u_regfile/counter_kept_${index}_$bit"]
    connect $gate Y $kept($qn)
  }

  # Clones of the shared gates
  array unset clone_net
  set clones {}
  dict for {name pure} $below {
    if {$pure} {
      continue
    }
    set original [$block findInst $name]
    set box [$original getBBox]
    set gate [add_gate [[$original getMaster] getName] "${name}_cleared" [list [$box xMin] [$box yMin]]]
    set net [add_net "${name}_cleared"]
    set clone_net([output_net $original]) $net
    lappend clones [list $original $gate]
    incr cloned
  }
  foreach pair $clones {
    lassign $pair original gate
    foreach iterm [$original getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        connect $gate $pin $clone_net($net)
      } elseif {[info exists kept($net)]} {
        connect $gate $pin $kept($net)
      } elseif {[info exists clone_net($net)]} {
        connect $gate $pin $clone_net($net)
      } else {
        connect $gate $pin $net
      }
    }
  }

  # Pure gates and the counter's D pins take the forced value
  set loads {}
  dict for {name pure} $below {
    if {$pure} {
      lappend loads [$block findInst $name]
    }
  }
  foreach load $loads {
    foreach iterm [$load getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {[info exists kept($net)]} {
        connect $load [[$iterm getMTerm] getName] $kept($net)
        incr gated_pins
      } elseif {[info exists clone_net($net)]} {
        connect $load [[$iterm getMTerm] getName] $clone_net($net)
        incr gated_pins
      }
    }
  }
  foreach flop_inst $flops {
    set net [[$flop_inst findITerm D] getNet]
    if {[info exists clone_net($net)]} {
      connect $flop_inst D $clone_net($net)
    }
  }
}
puts "ECO: [llength $added] cells added, $cloned of them clones of shared gates, $gated_pins pins moved to forced values"


# Buffers on the new nets alone
# Every other net and cell is dont_touch here, so that nothing of release
# 1.0 is resized or buffered.
set held {}
foreach net [$block getNets] {
  if {[dict exists $nets_before [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design
foreach object $held {
  $object setDoNotTouch 0
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
puts "ECO: [llength $added] cells added after buffering"

# Placement in the sites of fill cells
# Fill goes, release 1.0's cells are locked, and the new cells are
# legalised near the places given above.
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    lappend fill [list [$inst getName] $master [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $locked {
  if {[dict get $cells_before [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "ECO: release 1.0's [$inst getName] moved"
  }
}

# Fill again, which gives the fill of release 1.0 back wherever no new cell
# stands: the filler names its cells by row and site.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fill_now [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict set fill_now [$inst getName] [list $master [$inst getOrient] {*}[$inst getLocation]]
  }
}
set removed_fill {}
set kept_fill 0
foreach entry $fill {
  lassign $entry name master orient x y status
  if {[dict exists $fill_now $name] && [dict get $fill_now $name] eq [list $master $orient $x $y]} {
    incr kept_fill
  } else {
    lappend removed_fill $name
  }
}
puts "ECO: [llength $fill] fill cells before, [dict size $fill_now] after, $kept_fill of them unchanged"

# Lists for the routing step and the record
set stream [open $::env(RESULTS_DIR)/6_0_removed_fill.txt w]
puts $stream [join $removed_fill "\n"]
close $stream

set stream [open $::env(RESULTS_DIR)/6_0_added_cells.txt w]
foreach inst $added {
  puts $stream "[$inst getName] [[$inst getMaster] getName]"
}
close $stream

set stream [open $::env(RESULTS_DIR)/6_0_changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream
puts "ECO: [dict size $changed_nets] nets changed"

orfs_write_db $::env(RESULTS_DIR)/6_0_edited.odb
