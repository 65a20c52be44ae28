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

# Router's rule check of a database around the change, one entry a violation
# The box is the changed nets' cells and 10 um around them: on the whole die
# the check ran out of memory.
set check_box {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$check_box eq ""} {
      set check_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $check_box x0 y0 x1 y1
      set check_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
set die [$block getDieArea]
lassign $check_box x0 y0 x1 y1
set check_box [list [expr {max([$die xMin], $x0 - 10000)}] [expr {max([$die yMin], $y0 - 10000)}] \
  [expr {min([$die xMax], $x1 + 10000)}] [expr {min([$die yMax], $y1 + 10000)}]]

proc rule_check {odb report} {
  set script $::env(REPORTS_DIR)/6_0_rule_check.tcl
  set stream [open $script w]
  puts $stream "read_db $odb"
  puts $stream "drt::check_drc -box {$::check_box} -output_file $report"
  close $stream
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >& ${report}.log
  set stream [open $report]
  set text [read $stream]
  close $stream

  # Net names keep odb's escapes, so the sources are split as text, not as a list.
  set entries {}
  foreach {all type sources} [regexp -all -inline {violation type: ([^\n]*)\n\tsrcs: ([^\n]*)} $text] {
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    lappend entries [list $type $nets]
  }
  return $entries
}

# Routing rounds
# In the window, nets that are not routed are special wiring. Up to run ECO-7
# their patches (the router's RECT entries) were left out of it, so routed
# wires came too close to them, and the rounds below, which route each held
# net that a finding names again, did not converge (45, 16, then 18 held nets
# named, run ECO-6). With the patches held too, a second round runs only if
# the router's rule check of the database around the change still names a
# held net beside a routed one. Findings between held nets alone are release
# 1.0's and are left. The last round's findings are written down for
# sign-off to judge.
set nets $changed
foreach round {1 2} {
  set routed [dstc_eco_route $nets $::env(NUM_CORES) $::env(REPORTS_DIR)/6_0_eco_route_$round]
  orfs_write_db $::env(RESULTS_DIR)/6_0_routed_$round.odb
  set found [rule_check $::env(RESULTS_DIR)/6_0_routed_$round.odb $::env(REPORTS_DIR)/6_0_rule_check_$round.rpt]
  set routed_names [dict create]
  foreach name $routed {
    dict set routed_names $name 1
  }
  set beside {}
  set held_only 0
  set released {}
  foreach entry $found {
    set held {}
    foreach name [lindex $entry 1] {
      if {![dict exists $routed_names $name]} {
        lappend held $name
      }
    }
    if {[llength $held] == [llength [lindex $entry 1]]} {
      incr held_only
      continue
    }
    lappend beside $entry
    foreach name $held {
      if {[$block findNet $name] eq "NULL"} {
        error "ECO route: the rule check names net $name, which the database lacks"
      }
      if {[lsearch -exact $released $name] < 0} {
        lappend released $name
      }
    }
  }
  puts "ECO route: round $round, [llength $routed] nets routed; rule check: [llength $beside] findings on routed nets,\
    $held_only between held nets alone; [llength $released] held nets named"
  set nets [concat $routed $released]
  if {[llength $released] == 0} {
    break
  }
}
set stream [open $::env(RESULTS_DIR)/6_0_rule_findings.txt w]
puts $stream "# router's rule check findings on routed nets after the last round: type, nets"
foreach entry $beside {
  puts $stream "[lindex $entry 0]: [join [lindex $entry 1] { }]"
}
close $stream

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
