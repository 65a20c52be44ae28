# Window route of the test change by flow/eco_route.tcl, then the router's
# rule check of the whole die; the window script is TEST_WINDOW_SCRIPT, so
# that an earlier one can be judged against the same change.
source $::env(TEST_FLOW_DIR)/eco_route.tcl
set ::dstc_eco_window_script $::env(TEST_WINDOW_SCRIPT)
read_db $::env(TEST_INPUT_ODB)
set stream [open $::env(TEST_INPUT_ODB).nets]
set changed [split [string trim [read $stream]] "\n"]
close $stream
set routed [dstc_eco_route $changed $::env(TEST_THREADS) $::env(TEST_WORK)/window]
write_db $::env(TEST_WORK)/routed.odb
set stream [open $::env(TEST_WORK)/routed_nets.txt w]
puts $stream [join $routed "\n"]
close $stream
set die [[ord::get_db_block] getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(TEST_WORK)/routed_check.rpt
