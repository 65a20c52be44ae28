# Physical hand-off views of the finished block: abstract LEF, netlist and SDC

set database $::env(DSTC_VIEWS_ODB)
set constraints $::env(DSTC_VIEWS_SDC)
set output_dir $::env(DSTC_VIEWS_OUTPUT)
set design $::env(DESIGN_NAME)

foreach file [list $database $constraints] {
  if {![file isfile $file] || ![file readable $file]} {
    error "views: $file is missing"
  }
}
file mkdir $output_dir

read_db $database
write_abstract_lef -bloat_occupied_layers $output_dir/$design.lef

# Netlist without taps, fillers and decaps, as the flow writes its own
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $output_dir/$design.v

file copy -force $constraints $output_dir/$design.sdc
puts "Views: $design.lef, $design.v and $design.sdc in $output_dir"
