# Timing and area on the extracted parasitics
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] area_report.tcl]

# Parasitics at each corner
# The flow's report reads its SPEF once, which leaves the fast corner's hold a
# few ps off; each corner reads it again.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_stage_timing 6_final
report_stage_area 6_final
