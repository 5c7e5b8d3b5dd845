export PLATFORM = ihp-sg13g2
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COMMON := $(PROJECT)/flow/common
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2

include $(COMMON)/synthesis.mk

# FLOORPLAN
export MAKE_TRACKS = $(COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl

# PLACEMENT
# Wirelength-driven by default; the partition runs timing-driven placement with its scan flops (r8 to r15).
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON)/global_place_post.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
