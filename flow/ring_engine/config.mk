FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../common/settings.mk

export DESIGN_NAME = ring_engine
export DESIGN_NICKNAME = ring_engine
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE ?= $(FLOW_DIR)/func.sdc

# FLOORPLAN
# Outline and SRAM column are derived in the plan's floorplan section.
export DIE_AREA = 0 0 1797.60 971.46
export CORE_AREA = 4.80 3.78 1792.80 967.68
export MAX_ROUTING_LAYER = TopMetal1
export SCAN_CHAINS = clk:8
# The reset stage stays a plain flop, as the specification's scan section says
export SCAN_RESET_STAGES = reset_stage

# Core Metal5 straps in the SRAMs' rows (flow/ring_engine/pdn.tcl), for the grid on Metal5 and TopMetal1
export CORE_METAL5_STRAPS = 1

# PLACEMENT
export PLACE_DENSITY = 0.62
# The pair's own cells take 29 and 36% of the two pair channels, so the placer may fill 30% with other logic
export PAIR_CHANNEL_DENSITY = 30
# West of the trunk-side pins (485 to 789 um) the bottom channel is filled only half, so that less of its logic
# talks east through the channel's end
export BOTTOM_CHANNEL_DENSITY = 50
export BOTTOM_CHANNEL_WEST_END = 500
export GPL_TIMING_DRIVEN = 1
# Each SRAM pair's registers and slot selects go into the channel between its pins
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# CLOCK TREE
# The designed trunk enters each channel from a spine east of the column instead of crossing the SRAMs.
export CLOCK_TRUNK_TCL = $(COMMON)/clock_trunk.tcl
# Trunk repeaters move clear of the core grid's via columns after the tree (flow/common/trunk_columns.tcl; on
# r25's tree 266 moved, and the trunk routed alone went from 223 to 185 misses, runs/ring_engine_r25.rst)
export TRUNK_COLUMNS_CLEAR = 1

# ROUTING
# Slew, capacitance, setup and hold are repaired on the global route's parasitics. Detailed routing made nets
# longer than the global route said, so repair keeps a fifth of the slew and capacitance limits in hand: r20
# had 45 pins over the slew limit after repair at global route, and 603 routed and extracted as sign-off does.
export GLOBAL_ROUTE_REPAIR = 1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# REPORTS
export REPORT_GROUPS = broadcast bc_* merge_read {mr_* rr_*} slot sl_* config cfg_* segment {seg_tx_* seg_rx_*}
