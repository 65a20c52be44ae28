# Timing hand-off views of the finished block at one corner: Liberty model and SPEF

set corner $::env(DSTC_VIEWS_CORNER)
set database $::env(DSTC_VIEWS_ODB)
set constraints $::env(DSTC_VIEWS_SDC)
set output_dir [file normalize $::env(DSTC_VIEWS_OUTPUT)]
set spef [expr {[info exists ::env(DSTC_VIEWS_SPEF)] ? [string trim $::env(DSTC_VIEWS_SPEF)] : ""}]
set design $::env(DESIGN_NAME)
set library_variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_variable)]} {
  error "views: no Liberty list $library_variable for corner $corner"
}
set libraries $::env($library_variable)

# Inputs
foreach file [concat $database $constraints $libraries $spef] {
  if {![file isfile $file] || ![file readable $file]} {
    error "views: $file is missing"
  }
}
file mkdir $output_dir

# Design at one corner
# Only this corner's Liberty is loaded. With both corners in one session, the
# fast model gets the slow corner's clock-to-output and hides hold at the top.
source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $database

# Constraints for the model
# write_timing_model counts the driving cell of the clock ports into every
# arc, so the model is written from a copy of the SDC without set_driving_cell.
set model_constraints $output_dir/model/${design}_$corner.sdc
file mkdir [file dirname $model_constraints]
set source [open $constraints]
set copy [open $model_constraints w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $model_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Parasitics
# The kit's extraction rules have one process corner, so the flow's single
# SPEF serves both corners. Without it the routed wires are extracted here,
# and a database with global routes only gets estimated parasitics.
# Annotation is counted before and after, because read_spef only warns when
# the nets of a file don't match the design.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "views: unparsed parasitic annotation report: $text"
  }
  return $count
}

set drivers [unannotated_drivers]
set spef_view $output_dir/${design}_$corner.spef
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$spef ne ""} {
  file copy -force $spef $spef_view
  set parasitics "read from $spef"
} elseif {$routed_nets > 0} {
  # extract_parasitics leaves DESIGN.totCap in the working directory.
  cd [file dirname $model_constraints]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_view
  set parasitics "extracted with $::env(RCX_RULES)"
} else {
  estimate_parasitics -global_routing -spef_file $spef_view
  set parasitics "estimated from the global routes, not extracted"
}
read_spef -corner $corner $spef_view
set unannotated [unannotated_drivers]
if {$unannotated >= $drivers} {
  error "views: no parasitics could be read from $spef_view"
}
puts "Views: parasitics at $corner $parasitics, [expr {$drivers - $unannotated}] of $drivers drivers annotated"

# Timing model
# write_timing_model adds the source latency to the model, so it is cleared.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $output_dir/${design}_$corner.lib
puts "Views: ${design}_$corner.lib and ${design}_$corner.spef in $output_dir"
