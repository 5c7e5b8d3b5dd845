# SCAN MODE
# scan_mode is held by case analysis in both modes, so repair leaves its net alone, and in t13 it reached the
# clock gates, the reset bypasses and the four partitions through one unbuffered net (6.40 ns slew at slow aged),
# and a gate behind it drove 25 loads. Repair runs once here with the port free, ahead of the tree, whose
# legalization places the new buffers. In the global placement step the same repair stopped with EST-0104.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# TREE
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
# Long clock wires get repeaters (CTS_MAX_WIRE_LENGTH, in um; flow/brc_core/config.mk gives the reason).
if { [env_var_exists_and_non_empty CTS_MAX_WIRE_LENGTH] } {
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE_LENGTH)
}

# The clock comes down the vertical channel from the north edge, and the tree builder puts its repeaters and
# latency buffers in that channel too. The legalizer's default window of 100 rows then found no site for a
# repeater 400 um up the channel (DPL-0036), so the tree is legalized here with a window that reaches the band.
detailed_placement -max_displacement {300 1000}
