# Electrical repair and timing on the global routes
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] area_report.tcl]

# Electrical limits after hold repair
# The flow's repair_design runs before timing repair, and hold buffers and
# resized cells come after it, so the limits are checked once more here.
set cells [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing again where repair changed cells
if {[llength [[ord::get_db_block] getInsts]] != $cells} {
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
check_placement -verbose

report_stage_timing 5_1_grt
report_stage_area 5_1_grt
