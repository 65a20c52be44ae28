# Release 1.1: routing of the nets that the edit changed

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_edited.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/6_0_changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

set routed [dstc_eco_route $changed $::env(NUM_CORES) $::env(REPORTS_DIR)/6_0_eco_route]

# Every net with two pins or more has wires
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "ECO route: net [$net getName] has no wires"
    incr open_nets
  }
}
if {$open_nets > 0} {
  error "ECO route: $open_nets nets without wires"
}
puts "ECO route: [llength $routed] nets routed"

set stream [open $::env(RESULTS_DIR)/6_0_routed_nets.txt w]
puts $stream [join [lsort $routed] "\n"]
close $stream

# Constraints against the routed tree, for the final report
set ::clock_tree_built 1
read_sdc $::env(DSTC_FLOW_SDC)
set_propagated_clock [all_clocks]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
