# Probe, not part of the flow: antenna rounds of the repair stage's kind on its routed checkpoint
# (5_4_route_repair_routed.odb, written before its antenna rounds and filler). Each round runs repair_antennas,
# writes back any trunk wire that the repair took away, holds the trunk as FIXED wires and routes in detail;
# filler, the placement check and the routing checks follow. Run through the flow's 'run' target with
# RUN_SCRIPT pointing here (runs/brc_core_t45.rst, t45a).
#   ANTENNA_ROUNDS        rounds at most
#   ANTENNA_LOCK          1 holds every placed cell while the diodes are legalized
#   ANTENNA_ARGS          extra arguments of repair_antennas
#   ANTENNA_ROUTE_ARGS    extra arguments of detailed_route (t45a: -droute_end_iter)
# The wire procedures are read from flow/common/route_repair.tcl, which cannot be sourced alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_repair_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]
set stage [open [file join [file dirname [info script]] route_repair.tcl]]
set text [read $stage]
close $stage
foreach { from to } { "proc net_signature" "set inst_state" "proc wire_ops" "set route_args" } {
  set first [string first $from $text]
  set last [string first $to $text $first]
  if { $first < 0 || $last < 0 } {
    error "route_repair.tcl: no text from '$from' to '$to'"
  }
  eval [string range $text $first [expr { $last - 1 }]]
}
source [file join [file dirname [info script]] guides.tcl]
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
remove_fillers
global_route -start_incremental -allow_congestion
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_antenna_drc.rpt -verbose 1 -drc_report_iter_step 1 {*}[env_var_or_empty ANTENNA_ROUTE_ARGS]]
if { [info exists ::env(VIA_IN_PIN_MIN_LAYER)] } { lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if { [info exists ::env(VIA_IN_PIN_MAX_LAYER)] } { lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
check_antennas -report_file $::env(REPORTS_DIR)/5_5_antenna_before.log
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(ANTENNA_ROUNDS) } {
  set trunk_wires [dict create]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL" } {
      dict set trunk_wires [$net getName] [list [net_signature $net] [wire_ops $net]]
    }
  }
  set held_cells {}
  if { [env_var_equals ANTENNA_LOCK 1] } {
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED; lappend held_cells $inst }
    }
  }
  repair_antennas {*}[env_var_or_empty ANTENNA_ARGS]
  foreach inst $held_cells { $inst setPlacementStatus PLACED }
  puts "ANTENNA guides_released [release_guides $block]"
  set restored 0
  dict for {name state} $trunk_wires {
    set net [$block findNet $name]
    if { [net_signature $net] ne [lindex $state 0] } { error "Clock trunk net $name got an antenna diode" }
    if { [$net getWire] eq "NULL" } { write_wire $net [lindex $state 1] ROUTED; incr restored }
  }
  puts "ANTENNA trunk_nets_restored $restored"
  set held [hold_trunks $block]
  puts "ANTENNA trunk_nets_held [dict size $held]"
  detailed_route {*}$route_args
  release_trunks $block $held
  incr antenna_rounds
  check_antennas -report_file $::env(REPORTS_DIR)/5_5_antenna_round$antenna_rounds.log
}
puts "ANTENNA rounds $antenna_rounds"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed -verbose] } { error "Nets are left unrouted" }
set lost [lost_segments $block]
if { [llength $lost] > 0 } { error "lost segments on [llength $lost] nets" }
orfs_write_db $::env(RESULTS_DIR)/5_5_antenna.odb
