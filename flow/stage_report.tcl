# Timing summary of a stage by corner, with clock latency at the port registers

# Registers on port paths, by instance name
# The cones are traced from every data port through logic to the first
# registers. Clocks, resets and the test controls are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set quiet_ports {core_clk rx_clk pclk core_rst_n rx_rst_n presetn scan_en test_mode}
  set port_registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $quiet_ports || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }
  while {[llength $forward] > 0} {
    set forward [lassign $forward net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[$master isSequential]} {
        dict set port_registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $backward] > 0} {
    set backward [lassign $backward net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[$master isSequential]} {
      dict set port_registers [$inst getName] 1
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend backward [$input getNet]
      }
    }
  }
  return $port_registers
}

proc report_stage_timing {stage} {
  set file_name $::env(REPORTS_DIR)/${stage}_summary.rpt
  set report [open $file_name w]

  # Slack by corner, in ps
  puts $report [format "%-8s %12s %14s %12s %14s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $::env(CORNERS) {
    puts $report [format "%-8s %12.1f %14.1f %12.1f %14.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $corner max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}] \
      [expr {1e12 * [sta::worst_slack_scene $corner min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner min]}]]
  }

  # Port registers
  # The port budgets count from the mean clock arrival at the registers, so a
  # register on a port path must be clocked within 30 ps of that mean.
  if {[namespace which ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set port_registers [port_registers]

  puts $report ""
  puts $report [format "%-9s %-6s %9s %9s %9s %12s %10s  %s" clock corner mean_ps min_ps max_ps port_regs port_off_ps farthest]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner $::env(CORNERS) {
      set all {}
      set at_ports {}
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} {
          continue
        }
        set latency [expr {1e12 * [dict get $corners $corner]}]
        lappend all $latency
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        if {[dict exists $port_registers $name]} {
          lappend at_ports [list $latency $name]
        }
      }
      if {![llength $all]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set off 0.0
      set farthest ""
      foreach entry $at_ports {
        lassign $entry latency name
        if {abs($latency - $mean) > $off} {
          set off [expr {abs($latency - $mean)}]
          set farthest $name
        }
      }
      puts $report [format "%-9s %-6s %9.1f %9.1f %9.1f %12d %10.1f  %s" $clock $corner $mean \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $at_ports] $off $farthest]
    }
  }
  # Clock pins, and the electrical limits of the data nets
  puts $report ""
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $report [format "clock pin slew, worst corner: %.1f ps at %s" $worst_slew $worst_pin]
  set widest 0
  set widest_net ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [$net getName]
    }
  }
  puts $report "widest clock net: $widest pins on $widest_net"
  close $report

  # Skew and insertion delay from the timer
  foreach corner $::env(CORNERS) {
    report_clock_skew -setup -scenes $corner >> $file_name
    report_clock_skew -hold -scenes $corner >> $file_name
    report_clock_latency -scenes $corner >> $file_name
  }
  puts "Stage summary in $file_name"
  puts [exec head -n 40 $file_name]
}
