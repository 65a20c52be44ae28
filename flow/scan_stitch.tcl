# Scan chains stitched by placement: hook POST_GLOBAL_PLACE_TCL, needs RESULTS_DIR, writes scan_chains.tsv and scan_excluded.tsv there

# Chain ports by clock: scan_in[0] to [5] on core_clk, [6] on rx_clk, [7] on pclk
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk rx_clk pclk}

# Flops kept out of the chains. The reset synchronisers assert asynchronously,
# and no chain may end on the first stage of a two-flop synchroniser.
set excluded_patterns {
  {*reset_sync*} "reset synchroniser"
  {*sync*first_stage*} "synchroniser first stage"
}

set block [ord::get_db_block]

proc scan_signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne $direction} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Clock pins reached from one clock port, through buffers, inverters and clock gates
proc scan_clock_sinks {block clock} {
  set sinks {}
  set nets [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$master isBlock]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        lappend sinks $inst
      } else {
        set outputs [scan_signal_pins $inst OUTPUT]
        if {[llength [scan_signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1} {
          lappend nets [[lindex $outputs 0] getNet]
        }
      }
    }
  }
  return $sinks
}

# An input port's net, or the net after the port buffer that placement added
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  # Names made here carry no brackets: the SPEF readers take an escaped
  # bracket for a bus bit, and a net so named loses its parasitics.
  set base [string map {[ _ ] {}} $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [lindex [scan_signal_pins $inst OUTPUT] 0]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${base}_buffered"]
      }
      return [$output getNet]
    }
  }

  # A port that the RTL leaves unread gets no buffer from placement, so
  # the chain would start on the port net itself. It gets its own here.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${base}_port_buffer"]
  $buffer setLocation {*}[scan_port_place $block $name]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "${base}_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [lindex [scan_signal_pins $buffer OUTPUT] 0] connect $buffered
  return $buffered
}

proc scan_port_place {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tie cell left without loads goes, with its net
proc scan_remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  return 1
}

# A test enable left open or tied goes to scan_en. One already on scan_en, or
# on a buffer tree of it that repair built, stays. Each net is judged once,
# since scan_en has a load on every flop.
proc scan_enable_pin {iterm scan_enable judged_name} {
  upvar $judged_name judged
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    set name [$net getName]
    if {![dict exists $judged $name]} {
      set driver [scan_net_driver $net]
      set tied [expr {[llength [$net getBTerms]] == 0 && ($driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]])}]
      dict set judged $name $tied
    }
    if {![dict get $judged $name]} {
      return 0
    }
  }
  $iterm disconnect
  $iterm connect $scan_enable
  scan_remove_unloaded_tie $net
  return 1
}

# Serpentine order through one group of flops
# The group is split at its median x. The chain runs down one half in bands
# and back up the other, so that it starts and ends at the same edge as its ports.
proc scan_order {flops from_top from_left band_height} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  if {$from_left} {
    set first [lrange $by_x 0 [expr {$half - 1}]]
    set second [lrange $by_x $half end]
  } else {
    set first [lrange $by_x $half end]
    set second [lrange $by_x 0 [expr {$half - 1}]]
  }

  set ordered {}
  set rightward $from_left
  foreach part [list $first $second] downward [list $from_top [expr {!$from_top}]] {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$downward} {
      set band_keys [lreverse $band_keys]
    }
    foreach key $band_keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {!$rightward} {
        set band [lreverse $band]
      }
      lappend ordered {*}$band
      set rightward [expr {!$rightward}]
    }
  }
  return $ordered
}

# Scan enable
set scan_enable [scan_port_net $block scan_en]

# Scan flops by clock
set flop_clocks [dict create]
foreach clock [lsort -unique $chain_clocks] {
  foreach inst [scan_clock_sinks $block $clock] {
    dict lappend flop_clocks [$inst getName] $clock
  }
}

set domains [dict create]
set excluded {}
set clock_problems {}
set falling_edge {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $master_name]} {
    continue
  }
  if {![regexp {^SDF([HL])} $master_name -> edge]} {
    if {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"} {
      lappend excluded [list $name $master_name "asynchronous set or reset, no scan twin"]
    } else {
      lappend excluded [list $name $master_name "not a scan cell"]
    }
    continue
  }
  set reason ""
  foreach {pattern why} $excluded_patterns {
    if {[string match $pattern $name]} {
      set reason $why
      break
    }
  }
  if {$reason ne ""} {
    lappend excluded [list $name $master_name $reason]
    continue
  }
  if {$edge eq "L"} {
    lappend falling_edge $name
  }
  if {![dict exists $flop_clocks $name] || [llength [dict get $flop_clocks $name]] != 1} {
    lappend clock_problems $name
    continue
  }
  set clock [dict get $flop_clocks $name]
  set location [$inst getLocation]
  dict lappend domains $clock [list $inst [lindex $location 0] [lindex $location 1]]
}
if {[llength $clock_problems] > 0} {
  error "scan stitch: [llength $clock_problems] scan flops on no chain clock: [lrange $clock_problems 0 9]"
}

# Falling-edge flops would need their own place in a chain and a different
# shift count, and the RTL has none, so one found here stops the flow.
if {[llength $falling_edge] > 0} {
  error "scan stitch: falling-edge scan flops [lrange $falling_edge 0 9]"
}

# Core middle, to tell a north port from a south one
set core [$block getCoreArea]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Chain groups
# Each clock's flops are cut by x into as many groups of equal size as it has
# chains. Groups go to chains from west to east in the order of their scan_in pins.
set groups [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set chains {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    if {[lindex $chain_clocks $chain] eq $clock} {
      lappend chains [list $chain [lindex [scan_port_place $block "scan_in\[$chain\]"] 0]]
    }
  }
  set chains [lsort -integer -index 1 $chains]
  set flops {}
  if {[dict exists $domains $clock]} {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
  }
  set count [llength $flops]
  set start 0
  set index 0
  foreach entry $chains {
    set size [expr {$count / [llength $chains] + ($index < $count % [llength $chains] ? 1 : 0)}]
    dict set groups [lindex $entry 0] [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
    incr index
  }
}

# Band height from the flop density of each group
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

# Stitch
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "chain\torder\tinstance\tclock\tinverting"
set dbu [$block getDbUnitsPerMicron]
set enables 0
set judged_enables [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set flops [dict get $groups $chain]
  if {[llength $flops] == 0} {
    error "scan stitch: chain $chain on $clock has no flops"
  }

  set scan_in [scan_port_place $block "scan_in\[$chain\]"]
  set scan_out [scan_port_place $block "scan_out\[$chain\]"]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + $row_height) * ([lindex $ys end] - [lindex $ys 0] + $row_height)}]
  set band_height [expr {max($row_height, int(sqrt(2.0 * $area / [llength $flops]) / $row_height) * $row_height)}]
  set from_top [expr {[lindex $scan_in 1] >= $core_middle_y}]
  set from_left [expr {[lindex $scan_in 0] <= [lindex $scan_out 0]}]
  set ordered [scan_order $flops $from_top $from_left $band_height]

  set previous_net [scan_port_net $block "scan_in\[$chain\]"]
  set previous_place $scan_in
  set wire 0
  set order 0
  foreach flop $ordered {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    incr enables [scan_enable_pin [$inst findITerm SE] $scan_enable judged_enables]

    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain${chain}_$order"]
    }
    set previous_net [$qn getNet]
    set wire [expr {$wire + abs($x - [lindex $previous_place 0]) + abs($y - [lindex $previous_place 1])}]
    set previous_place [list $x $y]
    puts $chain_file "$chain\t$order\t[$inst getName]\t$clock\t1"
    incr order
  }
  set wire [expr {$wire + abs([lindex $scan_out 0] - [lindex $previous_place 0]) + abs([lindex $scan_out 1] - [lindex $previous_place 1])}]

  # Chain end
  # The RTL ties scan_out low. The tie is cut where it meets the port or a port
  # buffer, and the last QN drives the port through a buffer of its own, so
  # that the port keeps its own net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set load [$port getNet]
  while {1} {
    set driver [scan_net_driver $load]
    if {$driver eq "NULL" || [llength [$load getITerms]] + [llength [$load getBTerms]] > 2} {
      break
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} {
      break
    }
    set sink [lindex [scan_signal_pins $driver_inst INPUT] 0]
    set load [$sink getNet]
  }
  set driver [scan_net_driver $load]
  if {$driver ne "NULL" && ![regexp {^(TIE|SDF)} [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName]"
  }
  if {$sink eq $port} {
    set single [expr {[llength [$load getITerms]] + [llength [$load getBTerms]] == 2}]
    if {$driver ne "NULL" && $single && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    } else {
      $port disconnect
      set load [odb::dbNet_create $block "scan_out${chain}_port"]
      $port connect $load
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out${chain}_buffer"]
    $buffer setLocation {*}$previous_place
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $load
  } else {
    $sink disconnect
    $sink connect $previous_net
    scan_remove_unloaded_tie $load
  }

  puts [format "Scan chain %d on %s: %d flops, %.0f um" $chain $clock $order [expr {double($wire) / $dbu}]]
}
close $chain_file

# Clock gates test enable
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates [scan_enable_pin [$inst findITerm SE] $scan_enable judged_enables]
  }
}
puts "Scan stitch: SE moved to scan_en on $gates clock gates and $enables scan flops"

# Left out of the chains
set excluded_file [open $::env(RESULTS_DIR)/scan_excluded.tsv w]
puts $excluded_file "instance\tcell\treason"
foreach entry [lsort -index 0 $excluded] {
  puts $excluded_file [join $entry "\t"]
  puts "Not in a chain: [join $entry {, }]"
}
close $excluded_file
