# Pin sides from the data flow: PMA west, packet buffer and BWmap east, APB, test and scan north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# West: rx_clk in the middle of rx_data
set rx_data [ports_matching {rx_data*}]
set west [concat rx_rst_n [lrange $rx_data 0 7] rx_clk [lrange $rx_data 8 end]]
set_io_pin_constraint -region left:* -pin_names $west -group -order

# East
set_io_pin_constraint -region right:* -pin_names [ports_matching {pkt_* bwm_*}]

# North: core_clk and its reset within 10 um of the middle, pclk among the APB pins
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle - 10}] [expr {$middle + 10}]] \
  -pin_names {core_clk core_rst_n}
set apb [ports_matching {apb_* irq}]
set_io_pin_constraint -region [format "top:*-%.3f" [expr {$middle - 10}]] \
  -pin_names [concat pclk presetn $apb] -group

# Test pins spread evenly east of core_clk, each chain's input beside its output
set scan_ports {test_mode scan_en}
foreach scan_in [ports_matching {scan_in*}] {
  lappend scan_ports $scan_in [string map {scan_in scan_out} $scan_in]
}
if {[llength $scan_ports] != [llength [ports_matching {test_mode scan_en scan_in* scan_out*}]]} {
  error "pins: scan inputs and outputs do not pair"
}
set scan_west [expr {$middle + 10}]
set scan_step [expr {($die_width - 5 - $scan_west) / [llength $scan_ports]}]
foreach port $scan_ports {
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $scan_west [expr {$scan_west + $scan_step / 2}]] \
    -pin_names [list $port]
  set scan_west [expr {$scan_west + $scan_step}]
}
