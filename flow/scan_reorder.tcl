# Scan chains ordered along the built clock trees: sourced by cts_post.tcl, reads and writes RESULTS_DIR

# Chains stitched by location cross from one tree leaf to another at almost
# every link, and the arrival difference between two leaves, with the 5%
# derates on the unshared part of the tree, asked for a hold buffer on about
# half of the shift paths. Each chain keeps its flops, its first and its last
# flop, and is ordered anew: leaf after leaf in a walk of the tree, nearest
# flop first within a leaf, so that most links share a leaf.

set block [ord::get_db_block]

proc reorder_distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Links between clock leaves and wire length of a chain in order
proc reorder_measure {insts} {
  set crossings 0
  set wire 0
  foreach from [lrange $insts 0 end-1] to [lrange $insts 1 end] {
    if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
      incr crossings
    }
    set wire [expr {$wire + [reorder_distance [reorder_place $from] [reorder_place $to]]}]
  }
  return [list $crossings $wire]
}

proc reorder_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that feeds a clock net's driver: through buffers, inverters and clock gates
proc reorder_parent {net} {
  if {[llength [$net getBTerms]] > 0} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    return NULL
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[string match ICG* [$master getName]]} {
    return [[$inst findITerm CLK] getNet]
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [[lindex $inputs 0] getNet]
}

# Nearest-first order of a list of {key x y} from a start point
proc reorder_nearest {items start} {
  set ordered {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [reorder_distance $here [lrange $item 1 2]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend ordered [lindex $item 0]
    set here [lrange $item 1 2]
  }
  return $ordered
}

# A buffer left without loads goes, with its net, and so on up its input
proc reorder_remove_unloaded {block net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $master_name]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Flops and mean place below a clock net
proc reorder_sum {name children flops} {
  set sx 0
  set sy 0
  set count 0
  if {[dict exists $flops $name]} {
    foreach flop [dict get $flops $name] {
      set sx [expr {$sx + [lindex $flop 1]}]
      set sy [expr {$sy + [lindex $flop 2]}]
      incr count
    }
  }
  if {[dict exists $children $name]} {
    foreach child [lsort -unique [dict get $children $name]] {
      lassign [reorder_sum $child $children $flops] cx cy cc
      set sx [expr {$sx + $cx}]
      set sy [expr {$sy + $cy}]
      incr count $cc
    }
  }
  return [list $sx $sy $count]
}


# Walk of the tree below a net, nearest branch first
proc reorder_walk {name children flops here_name ordered_name} {
  upvar $here_name here
  upvar $ordered_name ordered
  if {[dict exists $flops $name]} {
    set leaf [reorder_nearest [dict get $flops $name] $here]
    lappend ordered {*}$leaf
    set here [reorder_place [lindex $leaf end]]
  }
  if {![dict exists $children $name]} {
    return
  }
  set branches {}
  foreach child [lsort -unique [dict get $children $name]] {
    lassign [reorder_sum $child $children $flops] sx sy count
    lappend branches [list $child [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  foreach child [reorder_nearest $branches $here] {
    reorder_walk $child $children $flops here ordered
  }
}

# Chains as stitched
set chain_rows [dict create]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv r]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
  lassign [split $line "\t"] chain order name clock inverting
  dict lappend chain_rows $chain [list $order $name $clock $inverting]
}
close $chain_file

set out_file [open $::env(RESULTS_DIR)/scan_chains_cts.tsv w]
puts $out_file $header
set removed 0
foreach chain [lsort -integer [dict keys $chain_rows]] {
  set rows [lsort -integer -index 0 [dict get $chain_rows $chain]]
  set insts {}
  foreach row $rows {
    set inst [$block findInst [lindex $row 1]]
    if {$inst eq "NULL"} {
      error "scan reorder: [lindex $row 1] of chain $chain is missing"
    }
    lappend insts $inst
  }
  set first [lindex $insts 0]
  set last [lindex $insts end]
  set clock [lindex $rows 0 2]
  set inverting [lindex $rows 0 3]

  # Tree above each flop
  # children: net name to child net names, flops: leaf net name to its flops
  set children [dict create]
  set flops [dict create]
  set seen [dict create]
  set roots {}
  foreach inst [lrange $insts 1 end-1] {
    set net [[$inst findITerm CLK] getNet]
    lassign [reorder_place $inst] x y
    dict lappend flops [$net getName] [list $inst $x $y]
    while {1} {
      set name [$net getName]
      if {[dict exists $seen $name]} {
        break
      }
      dict set seen $name 1
      set parent [reorder_parent $net]
      if {$parent eq "NULL"} {
        lappend roots $name
        break
      }
      dict lappend children [$parent getName] $name
      set net $parent
    }
  }
  # Walk from the first flop
  set ordered [list $first]
  set here [reorder_place $first]
  foreach root [lsort -unique $roots] {
    reorder_walk $root $children $flops here ordered
  }
  if {[llength $insts] > 1} {
    lappend ordered $last
  }
  if {[llength $ordered] != [llength $insts]} {
    error "scan reorder: chain $chain has [llength $insts] flops but the walk found [llength $ordered]"
  }

  # Stitch again
  set old_nets {}
  set previous_net [[$first findITerm QN] getNet]
  set order 0
  puts $out_file "$chain\t$order\t[$first getName]\t$clock\t$inverting"
  foreach inst [lrange $ordered 1 end] {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous_net} {
      $si disconnect
      $si connect $previous_net
      if {$old ne "NULL"} {
        lappend old_nets [$old getName]
      }
    }
    set previous_net [[$inst findITerm QN] getNet]
    incr order
    puts $out_file "$chain\t$order\t[$inst getName]\t$clock\t$inverting"
  }
  foreach name $old_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [reorder_remove_unloaded $block $net]
    }
  }
  lassign [reorder_measure $insts] crossings_before wire_before
  lassign [reorder_measure $ordered] crossings wire
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Scan reorder: chain %d on %s, %d flops, links between clock leaves %d (was %d), %.0f um (was %.0f um)" \
    $chain $clock [llength $ordered] $crossings $crossings_before [expr {double($wire) / $dbu}] [expr {double($wire_before) / $dbu}]]
}
close $out_file
puts "Scan reorder: $removed buffers left without loads removed"
