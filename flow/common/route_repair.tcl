source $::env(SCRIPTS_DIR)/load.tcl
set input 5_3_fillcell.odb
if { [info exists ::env(ROUTE_REPAIR_EXTRACT_DB)] } {
  set input $::env(ROUTE_REPAIR_EXTRACT_DB)
}
load_design $input 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef_prefix $::env(RESULTS_DIR)/5_4_route_repair_in

# The kit's rules hold one nominal model. Sign-off times the slow corner with max RC and the fast corner with
# min RC, so each corner reads the extraction with every capacitance scaled as in the hand-off's parasitics
# (flow/common/handoff_spef.tcl). Without it r18e read -0.275 ns where sign-off read -0.700 ns.
set rc_scale [dict create slow 1.12 fast 0.88]

proc extract { spef scale } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  if { $scale != 1 } {
    adjust_rc -cc_factor $scale -gndc_factor $scale
  }
  write_spef $spef
}

# Extraction rewrites each net's wire as one path from its driver. A detailed route later in the same session
# reads a turn there into a point with its own end extension as one diagonal wire (DRT-1010), so the routed
# database is extracted in a session of its own, once for each corner.
if { [info exists ::env(ROUTE_REPAIR_EXTRACT_ONLY)] } {
  extract $::env(ROUTE_REPAIR_EXTRACT_ONLY) $::env(ROUTE_REPAIR_RC_SCALE)
  exit
}

proc summary { label } {
  puts "ROUTE_REPAIR $label setup_wns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
  puts "ROUTE_REPAIR $label hold_wns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
  puts "ROUTE_REPAIR $label setup_tns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
  puts "ROUTE_REPAIR $label setup_endpoints [sta::endpoint_violation_count max]"
  puts "ROUTE_REPAIR $label hold_endpoints [sta::endpoint_violation_count min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The incremental route takes the layers and adjustments with which the global routing step routed the nets
# around it (flow/common/fastroute.tcl and flow/common/global_route_pre.tcl).
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# The incremental route opens ahead of the parasitics, which it would otherwise leave inconsistent (EST-0104).
remove_fillers
global_route -start_incremental -allow_congestion

# Nets that repair adds or changes take the placement estimate, and every other net keeps its extraction.
# Without an estimate, repair read each new net as bare pins (EST-0027) and gave a 1.35 mm stretch of the scan
# enable tree to an sg13g2_buf_1 (r18f: -1.910 ns on 3,564 endpoints after the repair).
estimate_parasitics -placement
dict for {corner scale} $rc_scale {
  set spef ${spef_prefix}_$corner.spef
  file delete $spef
  exec env ROUTE_REPAIR_EXTRACT_ONLY=$spef ROUTE_REPAIR_RC_SCALE=$scale $::env(OPENROAD_EXE) -exit -no_init \
    -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}
summary before
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3

# What each instance and net is before repair, to find the nets to route again
proc net_signature { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set inst_state [dict create]
foreach inst [$block getInsts] {
  dict set inst_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set net_state [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK" } { continue }
  dict set net_state [$net getName] [net_signature $net]
}

# ROUTE_REPAIR_SIZING = 1 resizes cells and swaps pins only. Buffers that repair added on the routed database
# came with new nets whose routes were longer than their estimates (r18g: -0.215 ns in the session, -1.063 ns
# once routed and extracted).
set setup_args {}
if { [env_var_equals ROUTE_REPAIR_SIZING 1] } {
  set setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
} else {
  repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(ROUTE_REPAIR_PASSES) \
  -skip_last_gasp {*}$setup_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_passes $::env(ROUTE_REPAIR_PASSES)

# Only new and resized cells move: every other cell is held in place while the rows are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $inst_state $name] && [lindex [dict get $inst_state $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Nets to route again: new nets, nets whose pins changed, and nets on any cell that is new, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $inst_state $name] && [dict get $inst_state $name] eq $now } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ne "SIGNAL" && $type ne "CLOCK" } { continue }
  set name [$net getName]
  if { ![dict exists $net_state $name] || [dict get $net_state $name] ne [net_signature $net] } {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ROUTE_REPAIR nets_touched [dict size $touched] wires_removed $destroyed"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt
set_propagated_clock [all_clocks]

# Every detailed route writes all wires back, and it writes a segment that starts with a zero extension and
# ends with a non-default one as its start point alone. The clk port's trunk net lost its Metal4 run to the
# pin that way (r16e, r21: ODB-0395), so port nets under a non-default rule are routed afresh each time.
proc release_port_trunks { block } {
  set released 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getNonDefaultRule] eq "NULL" } { continue }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  return $released
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_route_repair_drc.rpt -verbose 1]
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] } { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] } { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
puts "ROUTE_REPAIR port_trunks_released [release_port_trunks $block]"
detailed_route {*}$route_args

# Checkpoint of the repaired, routed database before the antenna rounds
orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair_routed.odb

source [file join [file dirname [info script]] guides.tcl]

# Antennas: diodes go in while the rows are still free of filler, and the router repairs the nets that get them.
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(ROUTE_REPAIR_ANTENNA_ROUNDS) } {
  repair_antennas
  puts "ROUTE_REPAIR guides_released [release_guides $block]"
  puts "ROUTE_REPAIR port_trunks_released [release_port_trunks $block]"
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_repair_antennas.log
puts "ROUTE_REPAIR antenna_rounds $antenna_rounds"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if { ![design_is_routed] } {
  error "Nets are left unrouted after the repair."
}
# Written ahead of extraction, with the router's own wires
orfs_write_db $::env(RESULTS_DIR)/5_4_route_repair.odb

dict for {corner scale} $rc_scale {
  set spef $::env(RESULTS_DIR)/5_4_route_repair_$corner.spef
  exec env ROUTE_REPAIR_EXTRACT_ONLY=$spef ROUTE_REPAIR_RC_SCALE=$scale ROUTE_REPAIR_EXTRACT_DB=5_4_route_repair.odb \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}
summary after

report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
