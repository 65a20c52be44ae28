# Clock insertion delay and skew of a routed database at one corner

set corner $::env(DSTC_CLOCK_CORNER)
set output_dir $::env(DSTC_CLOCK_OUTPUT)
set database $::env(DSTC_CLOCK_ODB)
set constraints $::env(DSTC_CLOCK_SDC)
set spef [expr {[info exists ::env(DSTC_CLOCK_SPEF)] ? [string trim $::env(DSTC_CLOCK_SPEF)] : ""}]
set library_variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($library_variable)]} {
  error "clock report: no Liberty list $library_variable for corner $corner"
}
set libraries $::env($library_variable)

# Inputs
foreach file [concat $database $constraints $libraries $spef] {
  if {![file isfile $file] || ![file readable $file]} {
    error "clock report: $file is missing"
  }
}
file mkdir $output_dir

# Design at one corner
source $::env(PLATFORM_TCL)
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $database
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Parasitics
# Annotation is counted before and after, because read_spef only warns when
# the nets of a file don't match the design.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "clock report: unparsed parasitic annotation report: $text"
  }
  return $count
}

set drivers [unannotated_drivers]
if {$spef ne ""} {
  read_spef -corner $corner $spef
  set parasitics "read from $spef"
} else {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
}
set unannotated [unannotated_drivers]
set annotated [expr {$drivers - $unannotated}]
if {$annotated <= 0} {
  error "clock report: no parasitics could be read ($parasitics)"
}
puts "Clock report: $annotated of $drivers drivers annotated, $parasitics"

# Arrivals at register and macro clock pins
source /opt/signoff/sdc.tcl
source [file join [file dirname [file normalize [info script]]] .. flow stage_report.tcl]
set macro_cells [::clock_arrival::macros]
set registers [::clock_arrival::latencies $macro_cells]
set port_registers [port_registers]

# A write clock pin clocks no output, so it is no register clock pin to the
# timer: the macros' clock pins are found by their Liberty clock flag.
set macro_pins {}
foreach cell_name $macro_cells {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $cell_name" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {![get_property $pin is_clock]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      set arrivals [::clock_arrival::at_vertex $vertex [expr {$edge eq "" ? "rise" : $edge}]]
      if {![dict size $arrivals]} {
        lappend macro_pins [list - [get_full_name $pin] ""]
      }
      dict for {clock corners} $arrivals {
        lappend macro_pins [list $clock [get_full_name $pin] [expr {1e12 * [dict get $corners $corner]}]]
      }
    }
  }
}

# Statistics of one group of registers: {latency name} pairs in, ps out
proc spread {entries mean_of_all} {
  if {![llength $entries]} {
    return [list 0 {} {} {} {} {} {} {}]
  }
  set sorted [lsort -real -index 0 $entries]
  set latencies [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set minimum [lindex $sorted 0 0]
  set maximum [lindex $sorted end 0]
  set off [expr {max($maximum - $mean_of_all, $mean_of_all - $minimum)}]
  return [list [llength $entries] $minimum $mean $maximum [expr {$maximum - $minimum}] $off \
    [lindex $sorted 0 1] [lindex $sorted end 1]]
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Tables
set text [open $output_dir/clock_$corner.txt w]
set tsv [open $output_dir/clock_$corner.tsv w]
puts $text "Clock insertion delay and skew at the $corner corner, in ps"
puts $text "Database:    $database"
puts $text "Constraints: $constraints"
puts $text "Parasitics:  $parasitics ($annotated of $drivers drivers annotated)"
puts $text ""
puts $text [format "%-9s %-6s %-5s %6s %8s %8s %8s %8s %8s  %-s" \
  clock corner group count min mean max skew off_mean "earliest / latest"]
puts $tsv [join {clock corner group count min_ps mean_ps max_ps skew_ps off_mean_ps earliest latest} \t]

set means [dict create]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {![dict exists $registers $clock] || ![dict size [dict get $registers $clock]]} {
    error "clock report: clock $clock reaches no register"
  }
  set all {}
  set at_ports {}
  dict for {pin corners} [dict get $registers $clock] {
    set latency [expr {1e12 * [dict get $corners $corner]}]
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    lappend all [list $latency $name]
    if {[dict exists $port_registers $name]} {
      lappend at_ports [list $latency $name]
    }
  }
  set mean [lindex [spread $all 0] 2]
  dict set means $clock $mean
  foreach group {all port} entries [list $all $at_ports] {
    lassign [spread $entries $mean] count minimum average maximum skew off earliest latest
    puts $text [format "%-9s %-6s %-5s %6d %8s %8s %8s %8s %8s  %s / %s" $clock $corner $group $count \
      [figure $minimum] [figure $average] [figure $maximum] [figure $skew] [figure $off] \
      [expr {$earliest eq "" ? "-" : $earliest}] [expr {$latest eq "" ? "-" : $latest}]]
    puts $tsv [join [list $clock $corner $group $count [figure $minimum] [figure $average] [figure $maximum] \
      [figure $skew] [figure $off] $earliest $latest] \t]
  }
}

# Macro clock pins, against the mean of their clock's registers
puts $text ""
puts $text [format "%-9s %-6s %8s %8s  %s" clock corner arrival off_mean "macro clock pin"]
foreach entry [lsort -index 1 $macro_pins] {
  lassign $entry clock pin arrival
  set off [expr {$arrival ne "" && [dict exists $means $clock] ? $arrival - [dict get $means $clock] : ""}]
  puts $text [format "%-9s %-6s %8s %8s  %s" $clock $corner [figure $arrival] [figure $off] $pin]
  puts $tsv [join [list $clock $corner macro 1 [figure $arrival] [figure $arrival] [figure $arrival] 0.0 \
    [figure $off] $pin $pin] \t]
}
close $text
close $tsv
puts [exec cat $output_dir/clock_$corner.txt]
