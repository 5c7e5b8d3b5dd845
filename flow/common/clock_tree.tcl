source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# TREE
# The kit's fanout limit of 8 binds the clock tree too, so the leaves are clustered by eight.
# A level may name its own designed trunk (CLOCK_TRUNK_TCL); otherwise the stock tree builder makes the tree.
repair_clock_inverters
if { [env_var_exists_and_non_empty CLOCK_TRUNK_TCL] } {
  source $::env(CLOCK_TRUNK_TCL)
} else {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# TRUNK RULE
# Every clock net that drives no register clock pin is trunk: from the clock port down to the nets into the
# leaf buffers. These nets get the grade's double-width rule; their layers are set for global routing.
source $::env(CLOCK_TRUNK_NDR)
set rule [$block findNonDefaultRule clock_trunk]
array set register_clock {}
foreach pin [all_registers -clock_pins] {
  set register_clock([[sta::sta_to_db_pin $pin] getId]) 1
}
set trunk 0
foreach net [sta::find_all_clk_nets] {
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [info exists register_clock([$iterm getId])] } {
      set leaf 1
      break
    }
  }
  if { !$leaf } {
    $net setNonDefaultRule $rule
    incr trunk
  }
}
utl::report "Clock trunk: $trunk nets on the clock_trunk rule"

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, which is known only now, so the project's SDC is read again.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# A level with a wider legalization window uses it here too: at the top, repair puts buffers on the APB and scan
# nets up the vertical channel, where the default window found no site for one of them (t24, DPL-0036).
repair_timing_helper
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_placement -verbose

# A level may move its trunk repeaters clear of the power grid's via columns (TRUNK_COLUMNS_CLEAR,
# flow/common/trunk_columns.tcl)
if { [env_var_exists_and_non_empty TRUNK_COLUMNS_CLEAR] && $::env(TRUNK_COLUMNS_CLEAR) } {
  source [file join [file dirname [info script]] trunk_columns.tcl]
  trunk_columns_clear $block
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  check_placement -verbose
}

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
