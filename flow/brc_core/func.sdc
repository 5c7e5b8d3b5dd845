source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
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
# Functional mode: scan_mode closes the clock gates' test override and puts the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]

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
set resets [get_ports {rst_n presetn}]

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
# scan_en is low in functional operation and changes only between shift and capture, at the tester's 25 MHz
# (40 ns, over five core periods). It is left free rather than held by case analysis, so that the flow times
# the chains' shift paths and repairs their hold. Setup from the port gets five core periods, and hold stays at
# the launching edge. The RTL assertion scan_enable_low_in_function (brc_core) checks in every bench run that
# the enable is low in functional mode.
set_multicycle_path -setup 5 -from $scan_enable
set_multicycle_path -hold 4 -from $scan_enable

# scan_en reaches the scan enables of the APB chain within 7.5 ns with both clock trees counted, as between
# clocks that leave the tester on one edge. The crossing bound counts the mean core clock latency in the port
# arrival as path delay, which left about 1 ns to cross the die. The tester changes scan_en at most once in a
# 40 ns cycle of both clocks and holds it low in functional mode (scan_enable_low_in_function), so this is
# tighter than either mode needs. Hold stays cut as for the other crossings. The flops take their scan enables
# only after synthesis, so the bound is set once they have them.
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

# RESETS
# rst_n clears the core's reset synchronizer, and presetn clears the APB one and asserts the APB reset at once.
# Every release is timed inside its clock domain, so the raw resets are bounded to one core period and have no
# hold check.
set_max_delay 7.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CORE RESET RELEASE
# The synchronized core reset reaches the top's flops through an AND with the core reset stage. The stage is
# cleared while the synchronizer's output is low and sets one clock edge after it rises, so the AND stays low
# when the synchronizer's output rises, and only the stage times the release. The RTL assertion
# core_reset_released_by_stage (brc_core) checks in every bench run that the reset never releases in the cycle
# in which the synchronizer's output rises. The synchronizer's output keeps its paths into the stage and into
# the partitions' rst_n; its paths into every other core-clock register are false.
set core_reset_source [get_cells u_core_reset_sync/stage2*]
set core_stage_names [lmap cell [get_cells core_reset_stage*] { get_full_name $cell }]
set core_released [lmap register [all_registers -clock clk] {
    expr { [get_full_name $register] in $core_stage_names || [get_property $register ref_name] == "ring_engine" ? \
        [continue] : $register }
}]
set_false_path -from $core_reset_source -to $core_released
