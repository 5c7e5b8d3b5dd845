filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Trunk rule back on the clock trunk nets that global routing saw at normal width, and their guides below
# Metal4 cut back to their pins (flow/common/guides.tcl)
source [file join [file dirname [info script]] guides.tcl]
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set trunk_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
set trunk_list [open $::env(RESULTS_DIR)/clock_trunk_nets.txt]
set count 0
set cut 0
foreach name [split [string trim [read $trunk_list]] "\n"] {
  set net [$block findNet $name]
  if { $net == "NULL" || $rule == "NULL" } {
    utl::error FLW 960 "Clock trunk: cannot restore the rule on $name"
  }
  $net setNonDefaultRule $rule
  incr cut [pin_guides $net $trunk_level]
  incr count
}
close $trunk_list
utl::report "Clock trunk: rule restored on $count nets, $cut guides below Metal4 cut back to the pins"

# At the top, every net between the clock port and a partition's clock pin is trunk, however it was built
set added 0
foreach name [partition_clock_nets $block ring_engine clk] {
  set net [$block findNet $name]
  set old [$net getNonDefaultRule]
  if { $old != "NULL" && [$old getName] == "clock_trunk" } { continue }
  $net setNonDefaultRule $rule
  incr cut [pin_guides $net $trunk_level]
  incr added
  utl::report "Clock trunk: rule set on $name, on the way to a partition clock pin"
}
utl::report "Clock trunk: rule set on $added more nets towards the partitions' clock pins"
