# Functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.23 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name rx_clk -period 1607.5 [get_ports rx_clk]
set_clock_uncertainty -setup 48.225 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

create_clock -name pclk -period 8000 [get_ports pclk]
set_clock_uncertainty -setup 240 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Test controls
# The flow's own SDC leaves both free (dstc_flow.sdc), so that placement and repair also see shift paths.
if {![info exists ::dstc_leave_test_free] || !$::dstc_leave_test_free} {
  # functional mode holds scan and test logic off
  set_case_analysis 0 [get_ports test_mode]
  # functional mode holds scan and test logic off
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
source [file join [file dirname [info script]] dstc_derates.sdc]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PMA interface, rx_clk
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 700 [get_ports {rx_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rx_data[*]}]

# Packet buffer and BWmap, core_clk
set packet_outputs [get_ports {pkt_valid pkt_data[*] pkt_port_id[*] pkt_eof pkt_bytes[*] pkt_error pkt_last_fragment}]
set bwmap_outputs [get_ports {bwm_valid bwm_data[*] bwm_sof}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 420 [get_ports {pkt_ready bwm_ready}]
set_input_delay {*}$outside -min 0 [get_ports {pkt_ready bwm_ready}]
set_output_delay {*}$outside -max 470 [concat $packet_outputs $bwmap_outputs]
set_output_delay {*}$outside -min 0 [concat $packet_outputs $bwmap_outputs]

# APB and interrupt, pclk
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr irq}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Scan ports, each on its chain's clock
# Chains 0 to 5 are on core_clk, chain 6 on rx_clk and chain 7 on pclk.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 280 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$outside -max 280 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 480 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 480 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6]}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 2400 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 2400 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Flow only: scan_en and test_mode are timed as core_clk inputs while they are free
if {[info exists ::dstc_leave_test_free] && $::dstc_leave_test_free} {
  set outside [at_mean_arrival core_clk]
  set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
  # The valid, ready and interrupt outputs are gated with their domain's reset, which in
  # test mode comes straight from the pin. Function mode holds that bypass off and shift
  # mode times it, so the flow does not time these pins to the outputs.
  set_false_path -from [get_ports {test_mode core_rst_n presetn}] \
    -to [get_ports {pkt_valid bwm_valid apb_ready apb_slverr irq}]
}

# Asynchronous resets
# Each reset pin is asserted asynchronously and released through the reset synchroniser of every domain it reaches.
# reset assertion is asynchronous, bounded to one core period so it lands within a cycle in every domain
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n presetn}]
# reset assertion is asynchronous and has no hold relation to any clock
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n presetn}]

# Clock domain crossings
# rx FIFO Gray write pointer and the entries it guards, bounded so the pointer bits arrive within one core period
set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx FIFO write side to read side is asynchronous, hold has no meaning
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# rx FIFO Gray read pointer and reset levels back to the write side, bounded to one core period
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# rx FIFO read side to write side is asynchronous, hold has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
# APB request level and the held address and data into the core, bounded to one core period
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# APB request side to the core is asynchronous, hold has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# APB acknowledge level, read data and interrupt back to pclk, bounded to one core period
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# core to APB side is asynchronous, hold has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
