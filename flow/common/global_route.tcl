source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ROUTE
# The stock stage reroutes incrementally after each repair and stops when any overflow is left. This one routes
# once, keeps what overflow remains for the detailed router, and leaves repair to the routed database.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# A level may repair on the global route's parasitics (GLOBAL_ROUTE_REPAIR=1): slew and capacitance, then
# setup and hold, each legalized and followed by an incremental route of the nets it changed. The incremental
# route keeps what overflow it cannot remove, as the first route does. Legalization takes the level's window
# (DETAIL_PLACEMENT_ARGS): at the top, the default one found no site for two repair buffers (t24, DPL-0036).
if { [env_var_equals GLOBAL_ROUTE_REPAIR 1] } {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  # scan_mode is constant by case analysis, and repair leaves a constant net alone: the partition's clock-gate
  # test inputs saw 1.69 ns slew on it (r21). Its case is lifted for the design-rule repair only.
  unset_case_analysis [get_ports scan_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports scan_mode]
  global_route -start_incremental
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing

  repair_timing_helper
  global_route -start_incremental
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  estimate_parasitics -global_routing
  utl::report "After timing repair and its incremental route"
  report_worst_slack -max -digits 3
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3

  # Nets that repair leaves over the slew limit get a buffer beside their driver (flow/common/driver_buffers.tcl)
  source [file join [file dirname [info script]] driver_buffers.tcl]
  set slow_nets [slow_driver_nets 0.0]
  estimate_parasitics -placement
  global_route -start_incremental
  set driver_buffers [buffer_drivers $slow_nets sg13g2_buf_8]
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_driver_buffers.rpt
  estimate_parasitics -global_routing
  utl::report "Driver buffers: $driver_buffers"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -violators
  check_placement -verbose
}

# ANTENNAS
# Diodes go in on the global route, while the rows are still free of filler, and the detailed router then
# routes them with everything else. After detailed routing the rows are full and the router's own repair finds
# no site for a diode (DPL-0036, partition r6); without any repair, partition r15 routed with 235 nets over the
# ratio and top t18 with 203. The incremental route of the repaired nets marks their guides congested where
# overflow remains, and those are written again unmarked (flow/common/guides.tcl). Without -allow_congestion
# the incremental route after the diodes kept ripping up nets near the partition's overflow and had not ended
# after 25 minutes (r17).
# A level may leave this out (GLOBAL_ROUTE_ANTENNA_REPAIR = 0, set in its step ahead of global routing).
source [file join [file dirname [info script]] guides.tcl]
# The repair first moves a net's long runs to a higher layer (jumpers) and places diodes only where that is not
# enough, legalizing them itself. At the top, t22's repair left 8 diodes where the placement check refused them
# (DPL-0010), and the top ran without it; on t33 (t31's tree) it put in 148 jumpers and 42 diodes, all legal, and
# left no net over the ratio on the global route.
# The ratio margin is 20% unless the level sets GLOBAL_ROUTE_ANTENNA_MARGIN.
set antenna_margin 20
if { [info exists ::env(GLOBAL_ROUTE_ANTENNA_MARGIN)] } {
  set antenna_margin $::env(GLOBAL_ROUTE_ANTENNA_MARGIN)
}
if { ![env_var_equals GLOBAL_ROUTE_ANTENNA_REPAIR 0] } {
  repair_antennas -iterations 3 -ratio_margin $antenna_margin -allow_congestion
  utl::report "Antenna repair: [release_guides [ord::get_db_block]] guides released"
  # Diodes that the repair legalized onto sites where a pin layer is blocked (DPL-0010: t22, and 6 of 91 in
  # release 1.6's top) are legalized again by the detailed placer, and their nets routed again
  if { [catch { check_placement -verbose }] } {
    global_route -start_incremental -allow_congestion
    detailed_placement
    global_route -end_incremental -allow_congestion
    utl::report "Antenna repair: placement legalized again, [release_guides [ord::get_db_block]] guides released"
    check_placement -verbose
  }
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
