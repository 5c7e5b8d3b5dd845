source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 7.5 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation, cells and nets, clock and data
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Transition limits of the grade, in place of the library's
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.45 [all_clocks]

# MODE
# Functional mode: scan_mode closes the clock gates' test override and puts the reset stage in the path.
set_case_analysis 0 [get_ports scan_mode]

# PORTS BY INTERFACE
set trunk_inputs [get_ports {bc_* mr_* sl_release sl_release_slot cfg_valid cfg_write cfg_address[*] cfg_wdata[*]}]
set trunk_outputs [get_ports {rr_data[*] rr_mask[*] sl_done[*] sl_ok[*] sl_almost_full cfg_ready cfg_rdata[*] cfg_error}]
set segment_inputs [get_ports {seg_rx_tdata[*] seg_rx_tvalid seg_rx_tlast seg_rx_tuser seg_tx_tready}]
set segment_outputs [get_ports {seg_tx_tdata[*] seg_tx_tvalid seg_tx_tlast seg_rx_tready}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# CLK INTERFACES
# Every port faces a register in the top up to 2.5 mm away, at 0.5 ns/mm. An input arrives after 0.5 ns of
# clock-to-output, 1.25 ns of wire and 0.25 ns of skew between the levels. An output must leave the top the
# same wire and skew and 0.5 ns of setup. Both budgets are therefore 2.0 ns.
set core_side [at_mean_arrival clk]

# trunk side, with the synchronized core reset from the top
set_input_delay {*}$core_side -max 2.0 $trunk_inputs
set_input_delay {*}$core_side -min 0.0 $trunk_inputs
set_input_delay {*}$core_side -max 2.0 [get_ports rst_n]
set_input_delay {*}$core_side -min 0.0 [get_ports rst_n]

# RESET RELEASE
# rst_n reaches the partition's flops through an AND with the reset stage. The stage is cleared while rst_n is
# low and sets one clock edge after rst_n rises, so the AND stays low when rst_n rises, and only the stage times
# the release. The RTL assertion reset_released_by_stage (ring_engine) checks in every bench run that the
# reset never releases in the cycle in which rst_n rises. rst_n keeps its paths into the stage; its paths into
# every other register are false. The window registers' clock gates open while the reset is asserted, so rst_n
# also reaches their enables through the AND, and those paths are false on the same grounds (r20's timing
# view gave rst_n 3.15 ns of setup through them).
set reset_stage_names [lmap cell [get_cells reset_stage*] { get_full_name $cell }]
set reset_released [lmap register [all_registers] {
    expr { [get_full_name $register] in $reset_stage_names ? [continue] : $register }
}]
set_false_path -from [get_ports rst_n] -to $reset_released
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
    -filter "lib_pin_name == GATE"]
set_false_path -from [get_ports rst_n] -to $gate_enables
set_output_delay {*}$core_side -max 2.0 $trunk_outputs
set_output_delay {*}$core_side -min 0.0 $trunk_outputs

# segment
set_input_delay {*}$core_side -max 2.0 $segment_inputs
set_input_delay {*}$core_side -min 0.0 $segment_inputs
set_output_delay {*}$core_side -max 2.0 $segment_outputs
set_output_delay {*}$core_side -min 0.0 $segment_outputs

# scan
set_input_delay {*}$core_side -max 2.0 $scan_inputs
set_input_delay {*}$core_side -min 0.0 $scan_inputs
set_output_delay {*}$core_side -max 2.0 $scan_outputs
set_output_delay {*}$core_side -min 0.0 $scan_outputs

# SCAN ENABLE
# scan_en is low in functional operation and changes only between shift and capture, at the tester's 25 MHz
# (40 ns, over five core periods), as at the top. Setup from the port gets five core periods, and hold stays at
# the launching edge. The RTL assertion scan_enable_low_in_function (ring_engine) checks in every bench run that
# the enable is low in functional mode.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
