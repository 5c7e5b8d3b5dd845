FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
VARIANT ?= base
PYTHON ?= python3

WORK := $(CURDIR)/build/pd
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES)
# The partition's variant may differ from the top's, so that a top runs on a partition already built
RING_VARIANT ?= $(VARIANT)
ring_engine_VARIANT := $(RING_VARIANT)
brc_core_VARIANT := $(VARIANT)
STAMPS = $(WORK)/stamps
GRADE := build/grade/sg13g2_stdcell_slow_1p08V_125C_aged.lib build/grade/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C_aged.lib

.PHONY: all grade ring-synth ring-floorplan ring-place ring-report ring-cts ring-grt ring-route ring-final ring-handoff ring-abstract top-synth top-floorplan top-place \
        top-report top-cts top-grt top-route top-final top-handoff place report ci-ring-place clean-pd FORCE
all: place

# GRADE
grade: $(GRADE)
$(GRADE) &: scripts/grade.py
	$(PYTHON) scripts/grade.py --out build/grade

# Global routing leaves what overflow it cannot remove to the detailed router, which reports what remains.
# The stock stage's incremental reroutes after repair ran over 20 minutes on the partition without ending, so
# the project's stage routes once and repair waits for the routed database.
GLOBAL_ROUTE_ARGS := -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

# Repair on the routed database, resizing only, then antenna rounds. It reads the extraction scaled to each corner
# as sign-off times it, estimates the nets it adds or changes, routes with the global routing step's
# settings, and holds the clock trunk's wires through each detailed route. On r23 it took setup from -0.580 to
# -0.209 ns and hold to +0.049 ns at worst, left no antenna net, and signed off clean in routing, LVS and DRC.
# On the top's t31 it took setup from -1.188 to -0.595 ns and the router's 21 leftovers to none (t31f). The top
# runs no antenna round: its first round's route stood at 154 to 185 violations after ten passes (t31e).
# Margins on the Liberty and SDC slew and capacitance limits (fractions in percent), and the number of setup and
# hold passes.
RING_ROUTE_REPAIR ?= 1
TOP_ROUTE_REPAIR ?= 1
ring_engine_ROUTE_REPAIR := $(RING_ROUTE_REPAIR)
brc_core_ROUTE_REPAIR := $(TOP_ROUTE_REPAIR)
ring_engine_ANTENNA_ROUNDS := 3
brc_core_ANTENNA_ROUNDS := 0
ROUTE_REPAIR_ARGS := ROUTE_REPAIR_SLEW_MARGIN=10 ROUTE_REPAIR_CAP_MARGIN=10 ROUTE_REPAIR_PASSES=4 ROUTE_REPAIR_SIZING=1
# The partition's stage also repairs slew and capacitance, repairs setup to +0.25 ns, and estimates the nets it
# touches on the global route: on r23's route slew pins went from 128 to 14 and setup from -0.209 to -0.164 ns,
# and the session's figure came within 0.016 ns of the routed one (r23z; runs/ring_engine_r23.rst). On r24's route
# it read +0.065 ns in the session and -0.308 ns routed, on window gate enables that the global route read short
# (r24h; runs/ring_engine_r24.rst). The top keeps the resizing-only stage: with the slew repair its detailed route
# stopped converging (t33s, 27 violations).
ring_engine_ROUTE_REPAIR_MODE := ROUTE_REPAIR_DESIGN=1 ROUTE_REPAIR_SETUP_MARGIN=0.25 ROUTE_REPAIR_ESTIMATE=global_routing
# At the top the stage also moves the buffers of nets that the router left shorted to a partition into the
# channel beside it (flow/brc_core/eco_channel_feeds.tcl), and puts a diode beside each gate over the antenna
# ratio on the routed wires (flow/common/routed_diodes.tcl), in both rounds. Its ECO round gives each net
# within 5% of the slew limit a buffer beside its driver (ROUTE_REPAIR_DRIVERS), and otherwise resizes only
# (TOP_ECO_REPAIR_DESIGN = 0): with slew and capacitance repair as well, t55's ECO round rerouted 692 nets and
# left some of them with long detours (t55c: setup -0.873 ns and slews up to 6.9 ns on scan and partition output
# nets, from -0.305 ns in its session). The top runs no antenna round after a route (TOP_ECO_ANTENNA_ROUNDS):
# t55's first one stood at 8 router violations after ten passes.
brc_core_ROUTE_REPAIR_MODE := ROUTE_REPAIR_PATCH=$(CURDIR)/flow/brc_core/eco_channel_feeds.tcl ROUTE_REPAIR_DIODES=1
# The repair stage's session reads the nets that it touches on an estimate until they are routed again, and
# its antenna rounds add diodes and detours after it: release 1.7's partition stood at +0.094 ns in the session
# and -0.120 ns routed and extracted (u_clip, 2 endpoints). An ECO round runs the stage once more on that routed
# database, resizing only, where every net it reads is extracted (RING_ROUTE_ECO, TOP_ROUTE_ECO).
RING_ROUTE_ECO ?= 1
TOP_ROUTE_ECO ?= 1
ring_engine_ROUTE_ECO := $(RING_ROUTE_ECO)
brc_core_ROUTE_ECO := $(TOP_ROUTE_ECO)
ring_engine_ROUTE_ECO_MODE := ROUTE_REPAIR_SETUP_MARGIN=0.25 ROUTE_REPAIR_ESTIMATE=global_routing
ring_engine_ECO_ANTENNA_ROUNDS := 3
TOP_ECO_ANTENNA_ROUNDS ?= 0
brc_core_ECO_ANTENNA_ROUNDS := $(TOP_ECO_ANTENNA_ROUNDS)
TOP_ECO_REPAIR_DESIGN ?= 0
brc_core_ROUTE_ECO_MODE := ROUTE_REPAIR_PATCH=$(CURDIR)/flow/brc_core/eco_channel_feeds.tcl ROUTE_REPAIR_DIODES=1 \
  ROUTE_REPAIR_DESIGN=$(TOP_ECO_REPAIR_DESIGN) ROUTE_REPAIR_DRIVERS=1 ROUTE_REPAIR_DRIVER_MARGIN=5
# Up to TOP_ECO_ROUNDS ECO rounds at the top. Each round routes again the nets it buffers, resizes or gives a
# diode, and that route can leave a net over the antenna ratio or the slew limit, a diode's net among them, which
# the round itself does not see. A further round runs on the routed database before it whenever that round's end
# left an antenna net, a net within the driver margin of the slew limit, a pin over the slew or capacitance limit
# or a setup or hold miss (its "ROUTE_REPAIR open" line, flow/common/eco_open.sh), and otherwise takes that
# database as it is.
ECO_STEMS := 5_5_route_eco 5_6_route_eco 5_7_route_eco
TOP_ECO_ROUNDS ?= 3
ring_engine_ECO_STEMS := 5_5_route_eco
brc_core_ECO_STEMS := $(wordlist 1,$(TOP_ECO_ROUNDS),$(ECO_STEMS))

# CONTENT STAMPS
# A stage reruns when the content of its own inputs changes, not their dates. Each stamp holds the inputs'
# checksums and is rewritten only when they differ.
define stamp
$(STAMPS)/$(1).sha: FORCE | $(2)
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

SYNTHESIS_SETTINGS := flow/common/synthesis.mk $(GRADE)

# One level through placement. $(1) is the level, $(2) its synthesis inputs.
define level
$(1)_RESULTS := $(WORK)/results/ihp-sg13g2/$(1)/$($(1)_VARIANT)
$(1)_FLOW = $(ORFS) FLOW_VARIANT=$($(1)_VARIANT) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk VERILOG_FILES="$(abspath $(filter %.sv,$(2)))" $$($(1)_VIEWS)

$(eval $(call stamp,$($(1)_VARIANT)/$(1)/synth,$(2) flow/$(1)/config.mk $(SYNTHESIS_SETTINGS)))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/floorplan,flow/common/settings.mk flow/common/make_tracks.tcl flow/common/fastroute.tcl \
  flow/$(1)/floorplan.tcl flow/$(1)/pin_place.tcl flow/$(1)/plan.tcl flow/common/scan_replace.tcl $(wildcard flow/$(1)/layer_rc.tcl)))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/macro,flow/$(1)/macro_place.tcl flow/$(1)/plan.tcl))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/pdn,flow/$(1)/pdn.tcl))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/global_place,flow/common/global_place_post.tcl flow/common/scan_stitch.tcl \
  $(wildcard flow/$(1)/global_place_post.tcl)))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/repair,flow/common/repair_place.tcl))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/report,flow/common/report_place.tcl))

$$($(1)_RESULTS)/1_synth.odb: $(STAMPS)/$($(1)_VARIANT)/$(1)/synth.sha
	$$($(1)_FLOW) do-yosys-canonicalize do-yosys do-1_synth
$$($(1)_RESULTS)/2_1_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/floorplan.sha
	$$($(1)_FLOW) do-2_1_floorplan
$$($(1)_RESULTS)/2_2_floorplan_macro.odb: $$($(1)_RESULTS)/2_1_floorplan.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/macro.sha
	$$($(1)_FLOW) do-2_2_floorplan_macro
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/2_2_floorplan_macro.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/pdn.sha
	$$($(1)_FLOW) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/global_place.sha
	$$($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
$$($(1)_RESULTS)/3_4_place_resized.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_FLOW) do-3_4_place_resized
$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_4_place_resized.odb
	$$($(1)_FLOW) do-3_5_place_dp do-3_place do-3_place.sdc
$$($(1)_RESULTS)/3_6_place_repair_timing.odb: $$($(1)_RESULTS)/3_place.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/repair.sha
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
$(WORK)/reports/$(1)_$($(1)_VARIANT)_place.log: $$($(1)_RESULTS)/3_6_place_repair_timing.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/report.sha
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	mkdir -p $$(dir $$@)
	cp $(WORK)/logs/ihp-sg13g2/$(1)/$($(1)_VARIANT)/3_place_report.log $$@
# Clock tree and later stages repair and report at the slow aged and the fast corner.
$(1)_LATE = $(ORFS) FLOW_VARIANT=$($(1)_VARIANT) DESIGN_CONFIG=$(CURDIR)/flow/common/late_stages.mk LEVEL_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  VERILOG_FILES="$(abspath $(filter %.sv,$(2)))" CORNERS="slow fast" $$($(1)_VIEWS)
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/cts,flow/common/clock_tree.tcl flow/common/clock_trunk.tcl flow/common/late_stages.mk flow/$(1)/func.sdc \
  $(GRADE) $(wildcard flow/$(1)/clock_tree.tcl)))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/grt,flow/common/global_route_pre.tcl flow/common/global_route.tcl flow/common/guides.tcl flow/common/driver_buffers.tcl \
  $(wildcard flow/$(1)/global_route_pre.tcl flow/$(1)/block_antenna.tcl)))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/route,flow/common/route_pre.tcl))
$(eval $(call stamp,$($(1)_VARIANT)/$(1)/route_repair,flow/common/route_repair.tcl flow/common/guides.tcl flow/common/routed_diodes.tcl \
  $(wildcard flow/$(1)/eco_channel_feeds.tcl)))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_6_place_repair_timing.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/cts.sha
	$$($(1)_LATE) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	$$($(1)_LATE) do-4_cts
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/grt.sha
	$$($(1)_LATE) PRE_GLOBAL_ROUTE_TCL=$(abspath $(firstword $(wildcard flow/$(1)/global_route_pre.tcl) \
	  flow/common/global_route_pre.tcl)) COMMON_GLOBAL_ROUTE_PRE_TCL=$(CURDIR)/flow/common/global_route_pre.tcl \
	  GLOBAL_ROUTE_ARGS="$$(GLOBAL_ROUTE_ARGS)" run RUN_SCRIPT=$(CURDIR)/flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_RESULTS)/5_1_grt.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/route.sha
	$$($(1)_LATE) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route do-5_3_fillcell
# Antenna repair waits for the repair stage: with the rows already filled, its diodes find no place (DPL-0036).
# Repair on the routed database with extracted parasitics; only the nets it touches are routed again.
ifeq ($($(1)_ROUTE_REPAIR),1)
$$($(1)_RESULTS)/5_4_route_repair.odb: $$($(1)_RESULTS)/5_3_fillcell.odb $(STAMPS)/$($(1)_VARIANT)/$(1)/route_repair.sha
	$$($(1)_LATE) $(ROUTE_REPAIR_ARGS) $($(1)_ROUTE_REPAIR_MODE) ROUTE_REPAIR_ANTENNA_ROUNDS=$($(1)_ANTENNA_ROUNDS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_4_route_repair
# The ECO round: the same stage again on the first round's routed database, resizing only, on its extraction
$$($(1)_RESULTS)/5_5_route_eco.odb: $$($(1)_RESULTS)/5_4_route_repair.odb
	$$($(1)_LATE) $(ROUTE_REPAIR_ARGS) $($(1)_ROUTE_ECO_MODE) ROUTE_REPAIR_ANTENNA_ROUNDS=$($(1)_ECO_ANTENNA_ROUNDS) \
	  ROUTE_REPAIR_STEM=5_5_route_eco ROUTE_REPAIR_EXTRACT_DB=5_4_route_repair.odb \
	  ROUTE_REPAIR_DRC_IN=5_4_route_repair_drc.rpt run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_5_route_eco
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/$(if $(filter 1,$($(1)_ROUTE_ECO)),$(lastword $($(1)_ECO_STEMS)),5_4_route_repair).odb
	cp $$< $$@
	$$($(1)_LATE) do-5_route.sdc
else
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_3_fillcell.odb
	$$($(1)_LATE) do-5_route do-5_route.sdc
endif
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_LATE) do-finish
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_LATE) do-gds

$(WORK)/pictures/$(1)_$($(1)_VARIANT)_place.png: $$($(1)_RESULTS)/3_6_place_repair_timing.odb flow/common/picture.tcl
	mkdir -p $$(dir $$@)
	PICTURE_ODB=$$< PICTURE_PNG=$$@ PICTURE_WIDTH=$(3) \
	  timeout 900 xvfb-run -a openroad -no_init -gui -no_splash flow/common/picture.tcl
	test -s $$@
endef

RTL_DIR ?= rtl
RING_RTL := $(sort $(wildcard $(RTL_DIR)/ring_*.sv) $(RTL_DIR)/brc_clock_gate.sv $(RTL_DIR)/brc_sram_256x64.sv) flow/ring_engine/func.sdc
ABSTRACT := $(WORK)/abstract/$(VARIANT)
RING_HANDOFF := build/ring_engine

# The top reads the partition through early views from its floorplan or placement (RING_VIEWS=abstract), or
# through the routed partition's hand-off (RING_VIEWS=handoff), which the final top and sign-off need.
RING_VIEWS ?= abstract
ifeq ($(RING_VIEWS),handoff)
RING_VIEW_FILES := $(addprefix $(RING_HANDOFF)/,ring_engine.lef ring_engine_slow_1p08V_125C_aged.lib \
  ring_engine_fast_1p32V_m40C.lib 6_final.gds)
brc_core_VIEWS = $(addprefix BLOCK_,$(join LEF= SLOW_LIB= FAST_LIB= GDS=,$(abspath $(RING_VIEW_FILES))))
else
RING_VIEW_FILES := $(ABSTRACT)/ring_engine.lef $(ABSTRACT)/ring_engine_slow.lib $(ABSTRACT)/ring_engine_fast.lib
endif
TOP_RTL := $(sort $(wildcard $(RTL_DIR)/brc_*.sv)) flow/brc_core/func.sdc flow/brc_core/synth_canonicalize.tcl $(RING_VIEW_FILES)
$(eval $(call level,ring_engine,$(RING_RTL),700))
$(eval $(call level,brc_core,$(TOP_RTL),800))

# A further ECO round: $(1) the level, $(2) the round before, $(3) this round
define eco_round
$$($(1)_RESULTS)/$(3).odb: $$($(1)_RESULTS)/$(2).odb
	state=$$$$(flow/common/eco_open.sh $(WORK)/logs/ihp-sg13g2/$(1)/$($(1)_VARIANT)/$(2).log) || exit 1; \
	echo "$(1) $(2): $$$$state"; \
	if [ "$$$$state" = open ]; then \
	  $$($(1)_LATE) $(ROUTE_REPAIR_ARGS) $($(1)_ROUTE_ECO_MODE) ROUTE_REPAIR_ANTENNA_ROUNDS=$($(1)_ECO_ANTENNA_ROUNDS) \
	    ROUTE_REPAIR_STEM=$(3) ROUTE_REPAIR_EXTRACT_DB=$(2).odb ROUTE_REPAIR_DRC_IN=$(2)_drc.rpt \
	    run RUN_SCRIPT=$(CURDIR)/flow/common/route_repair.tcl RUN_LOG_NAME_STEM=$(3); \
	else \
	  { echo "$(3) not run: $(2) left nothing open"; grep '^ROUTE_REPAIR open ' $(WORK)/logs/ihp-sg13g2/$(1)/$($(1)_VARIANT)/$(2).log | tail -n 1; } \
	    > $(WORK)/logs/ihp-sg13g2/$(1)/$($(1)_VARIANT)/$(3).log; \
	  cp $$< $$@; \
	fi
endef
$(foreach level,ring_engine brc_core,$(foreach round,2 3,$(if $(word $(round),$($(level)_ECO_STEMS)),\
  $(eval $(call eco_round,$(level),$(word $(shell expr $(round) - 1),$($(level)_ECO_STEMS)),$(word $(round),$($(level)_ECO_STEMS)))))))

# PARTITION
ring-synth: $(ring_engine_RESULTS)/1_synth.odb
ring-floorplan: $(ring_engine_RESULTS)/2_floorplan.odb
ring-place: $(ring_engine_RESULTS)/3_6_place_repair_timing.odb
ring-report: $(WORK)/reports/ring_engine_$(RING_VARIANT)_place.log $(WORK)/pictures/ring_engine_$(RING_VARIANT)_place.png
ring-cts: $(ring_engine_RESULTS)/4_cts.odb
ring-grt: $(ring_engine_RESULTS)/5_1_grt.odb
ring-route: $(ring_engine_RESULTS)/5_route.odb
ring-final: $(ring_engine_RESULTS)/6_final.gds

# Views of the partition for the top. RING_ABSTRACT=2_floorplan gives views from the floorplan with its pins,
# so that the top can start before the partition is placed; the timing view then has no wire delay.
RING_ABSTRACT ?= 3_6_place_repair_timing
ring-abstract: $(ring_engine_RESULTS)/$(RING_ABSTRACT).odb
	$(ring_engine_FLOW) do-generate_abstract ABSTRACT_SOURCE=$(RING_ABSTRACT)
	mkdir -p $(ABSTRACT)
	cmp -s $(ring_engine_RESULTS)/ring_engine.lef $(ABSTRACT)/ring_engine.lef || \
	  cp $(ring_engine_RESULTS)/ring_engine.lef $(ABSTRACT)/ring_engine.lef
	cmp -s $(ring_engine_RESULTS)/ring_engine_typ.lib $(ABSTRACT)/ring_engine_slow.lib || \
	  cp $(ring_engine_RESULTS)/ring_engine_typ.lib $(ABSTRACT)/ring_engine_slow.lib
	VIEW_ODB=$(ring_engine_RESULTS)/$(RING_ABSTRACT).odb VIEW_LIBS="$(VIEW_LIBS_fast_1p32V_m40C)" VIEW_SPEF= \
	  VIEW_NAME=ring_engine_fast VIEW_OUT=$(ABSTRACT)/ring_engine_fast.new PROJECT_SDC=flow/ring_engine/func.sdc \
	  openroad -no_init -exit flow/common/timing_view.tcl > $(ABSTRACT)/ring_engine_fast.log 2>&1
	cmp -s $(ABSTRACT)/ring_engine_fast.new $(ABSTRACT)/ring_engine_fast.lib || \
	  mv $(ABSTRACT)/ring_engine_fast.new $(ABSTRACT)/ring_engine_fast.lib
$(ABSTRACT)/ring_engine.lef $(ABSTRACT)/ring_engine_slow.lib $(ABSTRACT)/ring_engine_fast.lib &:
	$(MAKE) ring-abstract

# PARTITION HAND-OFF
# Final netlist, layout, parasitics, constraints and views of the routed partition, where sign-off and the top
# read them. Each timing view is written in a session of its own, with only its corner's Liberty loaded.
KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_CORNERS := slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C
VIEW_LIBS_slow_1p08V_125C_aged = $(abspath $(GRADE))
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEW_LIBS_typ_1p20V_25C = $(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)/$(SRAM)_typ_1p20V_25C.lib
VIEW_LIBS_fast_1p32V_m40C = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(SRAM)_fast_1p32V_m55C.lib
RING_FILES := 1_2_yosys.v 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc

$(addprefix $(RING_HANDOFF)/,$(RING_FILES)) &: $(ring_engine_RESULTS)/6_final.gds
	mkdir -p $(RING_HANDOFF)
	cp $(addprefix $(ring_engine_RESULTS)/,$(RING_FILES)) $(RING_HANDOFF)/
$(RING_HANDOFF)/ring_engine.lef: $(RING_HANDOFF)/6_final.odb flow/common/abstract_lef.tcl flow/common/abstract_pin_edge.py
	VIEW_ODB=$< VIEW_OUT=$@.new openroad -no_init -exit flow/common/abstract_lef.tcl > $@.log 2>&1
	VIEW_ODB=$< VIEW_OUT=$@.new openroad -python -no_splash -exit flow/common/abstract_pin_edge.py >> $@.log 2>&1
	mv $@.new $@
$(RING_HANDOFF)/ring_engine_%.lib: $(RING_HANDOFF)/6_final.odb $(RING_HANDOFF)/6_final.spef flow/common/timing_view.tcl \
  flow/ring_engine/func.sdc
	VIEW_ODB=$< VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$(RING_HANDOFF)/6_final.spef VIEW_NAME=ring_engine_$* \
	  VIEW_OUT=$@ PROJECT_SDC=flow/ring_engine/func.sdc openroad -no_init -exit flow/common/timing_view.tcl > $@.log 2>&1
ring-handoff: $(addprefix $(RING_HANDOFF)/,$(RING_FILES) ring_engine.lef) \
  $(foreach corner,$(VIEW_CORNERS),$(RING_HANDOFF)/ring_engine_$(corner).lib)

# TOP HAND-OFF
TOP_HANDOFF := build/brc_core
TOP_FILES := 1_2_yosys.v 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc
$(addprefix $(TOP_HANDOFF)/,$(TOP_FILES)) &: $(brc_core_RESULTS)/6_final.gds
	mkdir -p $(TOP_HANDOFF)
	cp $(addprefix $(brc_core_RESULTS)/,$(TOP_FILES)) $(TOP_HANDOFF)/
top-handoff: $(addprefix $(TOP_HANDOFF)/,$(TOP_FILES))

# TOP
top-synth: $(brc_core_RESULTS)/1_synth.odb
top-floorplan: $(brc_core_RESULTS)/2_floorplan.odb
top-place: $(brc_core_RESULTS)/3_6_place_repair_timing.odb
top-report: $(WORK)/reports/brc_core_$(VARIANT)_place.log $(WORK)/pictures/brc_core_$(VARIANT)_place.png
top-cts: $(brc_core_RESULTS)/4_cts.odb
top-grt: $(brc_core_RESULTS)/5_1_grt.odb
top-route: $(brc_core_RESULTS)/5_route.odb
top-final: $(brc_core_RESULTS)/6_final.gds

place: ring-place top-place
report: ring-report top-report

# LANDING CHECK
# The partition through global placement, failing on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or a supply that does not reach its grid
CHECK_SDC := flow/ring_engine/func.sdc flow/ring_engine/shift.sdc
ci-ring-place: $(ring_engine_RESULTS)/3_3_place_gp.odb
	CHECK_FLOORPLAN_ODB=$(ring_engine_RESULTS)/2_floorplan.odb \
	  $(ring_engine_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_grid.tcl RUN_LOG_NAME_STEM=check_grid
	CHECK_PLACED_ODB=$(ring_engine_RESULTS)/3_3_place_gp.odb CHECK_SDC_FILES="$(abspath $(CHECK_SDC))" \
	  $(ring_engine_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl RUN_LOG_NAME_STEM=check_place
	grep -q "^grid check: PASS" $(WORK)/logs/ihp-sg13g2/ring_engine/$(RING_VARIANT)/check_grid.log
	grep -q "^place check: PASS" $(WORK)/logs/ihp-sg13g2/ring_engine/$(RING_VARIANT)/check_place.log
	! grep -E "WARNING STA-[0-9]+\].* not found" $(WORK)/logs/ihp-sg13g2/ring_engine/$(RING_VARIANT)/check_place.log

clean-pd:
	rm -rf $(WORK)/results/ihp-sg13g2/*/$(VARIANT) $(WORK)/logs/ihp-sg13g2/*/$(VARIANT) $(STAMPS)/$(VARIANT)

include project.mk
