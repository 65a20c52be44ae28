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
# The block's stand-alone SDC in function mode. write_timing_model counts the
# driving cell of the clock ports into every arc, so the model is written from
# a copy without set_driving_cell.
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
set model $output_dir/${design}_$corner.lib
set raw_model $output_dir/model/${design}_$corner.raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_model

# Arcs of the model
# Every port with a budget in the constraints must have its arcs against the
# budget's clock: setup and hold at an input (hold unless the constraints
# remove it), clock-to-output at an output.
set stream [open $raw_model]
set text [read $stream]
close $stream
set arcs [dict create]
set pin ""
set related ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    dict lappend arcs $pin "$type $related"
    set related ""
  }
}

proc port_patterns {line} {
  if {![regexp {\[get_ports \{([^\}]*)\}\]} $line -> names]} {
    error "views: unparsed port list in the model's constraints: $line"
  }
  set patterns {}
  foreach name $names {
    lappend patterns [string map {[ \\[ ] \\]} $name]
  }
  return $patterns
}

set stream [open $model_constraints]
set constraint_lines [split [read $stream] \n]
close $stream
set expected {}
set no_hold {}
foreach line $constraint_lines {
  if {[regexp {^set_false_path -hold -from \[get_ports} $line]} {
    lappend no_hold {*}[port_patterns $line]
  } elseif {[regexp {^set_(input|output)_delay -clock (\S+) -max } $line -> direction clock]} {
    foreach pattern [port_patterns $line] {
      lappend expected [list $direction $clock $pattern]
    }
  }
}
if {![llength $expected]} {
  error "views: no port budget found in $model_constraints"
}

set missing {}
set checked 0
foreach entry $expected {
  lassign $entry direction clock pattern
  set ports [lsearch -all -inline -glob [dict keys $arcs] $pattern]
  if {![llength $ports]} {
    lappend missing "$pattern has no arc at all"
    continue
  }
  foreach port $ports {
    set wanted [expr {$direction eq "output" ? {rising_edge} : {setup_rising hold_rising}}]
    foreach held $no_hold {
      if {[string match $held $port]} {
        set wanted {setup_rising}
      }
    }
    foreach type $wanted {
      incr checked
      if {"$type $clock" ni [dict get $arcs $port]} {
        lappend missing "$port has no $type arc against $clock"
      }
    }
  }
}
if {[llength $missing]} {
  error "views: ${design}_$corner.lib lacks [llength $missing] arcs: [join [lrange $missing 0 9] {; }]"
}
puts "Views: $checked arcs of the port budgets found in ${design}_$corner.lib"

# Supply pins
# write_timing_model gives VDD and VSS as signal inputs, which the netlist does
# not have; they are made supply pins at the library's voltage.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  error "views: no nominal voltage in the model"
}
foreach {supply type level} [list VSS primary_ground 0.0 VDD primary_power $voltage] {
  set signal_pin "\n(\\s*)pin\\(\"$supply\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n(\\s*)\\}"
  set supply_pin "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : \"$supply\";\n\\1  pg_type : $type;\n\\2}"
  if {![regsub $signal_pin $text $supply_pin text]} {
    error "views: no pin $supply in the model as write_timing_model writes it"
  }
  regsub {\n(\s*)nom_voltage[^\n]*\n} $text "&\\1voltage_map ($supply, $level);\n" text
}

# Header
# The first line names the generator; nothing in the header depends on the
# date or the build folder, so that a rebuilt model equals the committed one.
set corner_name [dict get {slow SS fast FF} $corner]
set stream [open $model w]
puts $stream "/* Generated by scripts/write_timing_views.tcl (make views) from the routed database of $design; do not edit. */"
puts $stream "/* Function mode at $corner_name, one corner in this session, written from the block's SDC without set_driving_cell. */"
puts $stream "/* Estimate: the SRAM macros (fakeram7_256x256, fakeram7_128x64, fakeram_256x64, fakeregfile_128x64) */"
puts $stream "/* have only a typical timing view, so every arc through them is an estimate at this corner. */"
puts $stream "/* The arcs carry no on-chip-variation derate; the top applies its own. */"
puts -nonewline $stream $text
close $stream
puts "Views: ${design}_$corner.lib and ${design}_$corner.spef in $output_dir"
