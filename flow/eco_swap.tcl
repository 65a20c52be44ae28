# Swaps of the same footprint, chosen by flow/eco.tcl, applied to the routed
# database by odb alone
# Neither the resizer nor the global router is started in this session, so no
# wire of the database changes: each swapped cell's pins lie where the old
# cell's did. Every net of a swapped cell must still have its wires, or the
# stage fails.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_routed.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt]
set lines [split [read $stream] "\n"]
close $stream

set swapped {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # Fields split on white space, not read as a Tcl list, since instance names
  # keep odb's escapes (g_sbox\[4\])
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "ECO swap: unparsed line: $line"
  }
  lassign $fields name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO swap: no instance $name"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $before} {
    error "ECO swap: $name is [$old getName], not $before"
  }
  set new [$db findMaster $after]
  if {$new eq "NULL"} {
    error "ECO swap: no cell $after"
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    error "ECO swap: $after is not of the footprint of $before"
  }
  if {![$inst swapMaster $new]} {
    error "ECO swap: odb refused $name from $before to $after"
  }
  lappend swapped $inst
  puts "ECO swap: $name $before -> $after"
}

# Every net of a swapped cell keeps its wires
set nets 0
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "ECO swap: net [$net getName] of [$inst getName] has no wires"
    }
    incr nets
  }
}
puts "ECO swap: [llength $swapped] cells swapped, $nets nets of theirs checked, each with its wires"

# Timing on the extraction of the routed database (the swapped cells' pin
# capacitances come from their own Liberty; the wires are the same)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
set ::clock_tree_built 1
read_sdc $::env(DSTC_FLOW_SDC)
set_propagated_clock [all_clocks]
report_stage_timing 6_0_eco

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
