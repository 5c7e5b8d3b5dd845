source /opt/signoff/sdc.tcl

# CLOCKS
# Shift rate from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation, cells and nets, clock and data
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Transition limits of the grade, in place of the library's
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.45 [all_clocks]

# MODE
# Scan mode: scan_mode opens every clock gate and hands rst_n and presetn straight to the flops.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets off while it shifts and captures, so the bypassed resets never switch.
set_case_analysis 1 [get_ports {rst_n presetn}]

# PORTS BY INTERFACE
set trunk_inputs [get_ports {trunk_rx_tdata[*] trunk_rx_tkeep[*] trunk_rx_tlast trunk_rx_tvalid trunk_tx_tready}]
set trunk_outputs [get_ports {trunk_tx_tdata[*] trunk_tx_tkeep[*] trunk_tx_tlast trunk_tx_tvalid trunk_rx_tready}]
set segment_inputs [get_ports {seg*_rx_tdata[*] seg*_rx_tvalid seg*_rx_tlast seg*_rx_tuser seg*_tx_tready}]
set segment_outputs [get_ports {seg*_tx_tdata[*] seg*_tx_tvalid seg*_tx_tlast seg*_rx_tready}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_enable [get_ports scan_en]
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend core_chain_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set apb_chain_input [get_ports {scan_in[37]}]
set apb_chain_output [get_ports {scan_out[37]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 $trunk_outputs
set_load 0.025 $segment_outputs
set_load 0.025 $apb_outputs
set_load 0.015 [get_ports {scan_out[*]}]

# CLK INTERFACES
set core_side [at_mean_arrival clk]

# trunk
set_input_delay {*}$core_side -max 2.7 $trunk_inputs
set_input_delay {*}$core_side -min 0.0 $trunk_inputs
set_output_delay {*}$core_side -max 2.7 $trunk_outputs
set_output_delay {*}$core_side -min 0.0 $trunk_outputs

# segments
set_input_delay {*}$core_side -max 4.1 $segment_inputs
set_input_delay {*}$core_side -min 0.0 $segment_inputs
set_output_delay {*}$core_side -max 4.1 $segment_outputs
set_output_delay {*}$core_side -min 0.0 $segment_outputs

# scan, a third of the core period in either mode: chains 0 to 35 and the enable
set_input_delay {*}$core_side -max 2.5 [concat $scan_enable $core_chain_inputs]
set_input_delay {*}$core_side -min 0.0 [concat $scan_enable $core_chain_inputs]
set_output_delay {*}$core_side -max 2.5 $core_chain_outputs
set_output_delay {*}$core_side -min 0.0 $core_chain_outputs

# PCLK INTERFACES
set apb_side [at_mean_arrival pclk]

# APB
set_input_delay {*}$apb_side -max 9.0 $apb_inputs
set_input_delay {*}$apb_side -min 0.0 $apb_inputs
set_output_delay {*}$apb_side -max 9.0 $apb_outputs
set_output_delay {*}$apb_side -min 0.0 $apb_outputs

# scan, chain 37 on the APB side
set_input_delay {*}$apb_side -max 2.5 $apb_chain_input
set_input_delay {*}$apb_side -min 0.0 $apb_chain_input
set_output_delay {*}$apb_side -max 2.5 $apb_chain_output
set_output_delay {*}$apb_side -min 0.0 $apb_chain_output

# SCAN ENABLE
# scan_en reaches the scan enables of the APB chain within 7.5 ns with both clock trees counted, since both
# clocks leave the tester on one edge. The crossing bound counts the mean core clock latency in the port
# arrival as path delay, which left about 1 ns to cross the die. Hold stays cut as for the other crossings. The
# flops take their scan enables only after synthesis, so the bound is set once they have them.
set apb_scan_enables [get_pins -quiet -of_objects [all_registers -clock pclk -cells] -filter "lib_pin_name == SCE"]
if {[llength $apb_scan_enables]} {
    set_max_delay 7.5 -from $scan_enable -to $apb_scan_enables
}

# CROSSINGS
# The APB request and acknowledge cross through two-flop synchronizers, and the held address, data and answer
# are read only after the synchronized request or acknowledge. Their skew is bounded to one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
