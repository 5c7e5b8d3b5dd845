# VERIFICATION, CHECKS AND CONTINUOUS INTEGRATION
# Included by the Makefile. Every sign-off run gets its own output folder, because a run empties it first.

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: bench model cases-check fail-demos function-top function-ring early-ring early-top floorplan-ring ci scan-shift-ring-placed own-ring own-top \
        signoff signoff-ring signoff-top

bench:
	tb/run_bench.sh

model:
	model/murphi/run.sh

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Own checks shown to fail on a bad input
fail-demos: $(GRADE)
	tests/grade_truncated.sh
	tests/check_floorplan_bad.sh
	! scripts/own_check.sh unlisted_demo_check false

function-top: $(GRADE)
	$(SIGNOFF) run signoff/brc_core.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_brc_core -j $(SIGNOFF_JOBS)

function-ring: $(GRADE)
	$(SIGNOFF) run signoff/ring_engine.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_ring_engine -j $(SIGNOFF_JOBS)

# Line and branch coverage of the bench, on the sources alone
.PHONY: coverage-top coverage-ring

coverage-top:
	$(SIGNOFF) run signoff/brc_core.toml --only coverage --out $(SIGNOFF_OUT)/ci_brc_core_coverage -j $(SIGNOFF_JOBS)

coverage-ring:
	$(SIGNOFF) run signoff/ring_engine.toml --only coverage --out $(SIGNOFF_OUT)/ci_ring_engine_coverage -j $(SIGNOFF_JOBS)

# Constraints and taps on the globally placed partition and on the synthesized top
early-ring: ci-ring-place
	$(SIGNOFF) run signoff/ring_engine.toml --early $(ring_engine_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/ci_ring_engine_early

early-top: $(GRADE) ci-ring-place
	$(MAKE) top-synth RING_ABSTRACT=2_floorplan
	$(SIGNOFF) run signoff/brc_core.toml --early $(brc_core_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/ci_brc_core_early

# Keep-outs are judged on the legal placement, utilization on the floorplan
floorplan-ring: ci-ring-place $(ring_engine_RESULTS)/3_place.odb
	scripts/own_check.sh floorplan_ring_engine $(PYTHON) scripts/check_floorplan.py ring_engine \
	  --database $(ring_engine_RESULTS)/3_place.odb

# Scan shift through the partition's chains as the flow stitched them at placement
scan-shift-ring-placed: $(GRADE) $(ring_engine_RESULTS)/3_place.odb
	$(MAKE) scan-shift-ring SCAN_RING_NETLIST=$(ring_engine_RESULTS)/3_place.odb

ci: $(GRADE) cases-check fail-demos simulation-fail-demos layout-fail-demos four-state function-top function-ring \
    early-ring floorplan-ring outline-ring scan-shift-ring-placed early-top
	@echo "CI PASS"

# Whole sign-off runs of both levels on what the flow has built, with the project's own checks after each.
# The top is built on the routed partition's hand-off views.
signoff-ring: $(GRADE)
	$(SIGNOFF) run signoff/ring_engine.toml --out $(SIGNOFF_OUT)/ring_engine -j $(SIGNOFF_JOBS)

signoff-top: $(GRADE)
	$(SIGNOFF) run signoff/brc_core.toml --out $(SIGNOFF_OUT)/brc_core -j $(SIGNOFF_JOBS)

OWN_RING := trunk-ring scan-ring density-ring outline-ring
OWN_TOP := trunk-top scan-top density-top outline-top flat-timing four-state
.PHONY: own-ring own-top trunk-ring scan-ring density-ring trunk-top scan-top density-top
own-ring: $(OWN_RING)
own-top: $(OWN_TOP)
trunk-ring:
	$(MAKE) clock-trunk LEVEL=ring_engine ODB=$(RING_HANDOFF)/6_final.odb
scan-ring:
	$(MAKE) scan-shift-ring SCAN_RING_NETLIST=$(RING_HANDOFF)/6_final.v
density-ring:
	$(MAKE) current-density SIGNOFF_DIR=$(SIGNOFF_OUT)/ring_engine
trunk-top:
	$(MAKE) clock-trunk LEVEL=brc_core ODB=$(TOP_HANDOFF)/6_final.odb
scan-top:
	$(MAKE) scan-shift-top SCAN_TOP_NETLIST=$(TOP_HANDOFF)/6_final.v SCAN_RING_NETLIST=$(RING_HANDOFF)/6_final.v
density-top:
	$(MAKE) current-density SIGNOFF_DIR=$(SIGNOFF_OUT)/brc_core

# Every check runs even when one before it misses, so that one run gives every figure; the run fails at the
# end if any sign-off run or own check did. The partition's checks only read its hand-off, so they run beside
# the top's flow, with their output in a log of their own that is printed when they end.
SIGNOFF_RING_LOG := build/signoff-ring.log
signoff:
	$(MAKE) ring-handoff
	mkdir -p $(dir $(SIGNOFF_RING_LOG))
	status=0; \
	( $(MAKE) -k signoff-ring own-ring > $(SIGNOFF_RING_LOG) 2>&1 ) & ring=$$!; \
	$(MAKE) top-handoff RING_VIEWS=handoff || { wait $$ring; cat $(SIGNOFF_RING_LOG); exit 1; }; \
	$(MAKE) -k signoff-top own-top RING_VIEWS=handoff || status=1; \
	wait $$ring || status=1; \
	cat $(SIGNOFF_RING_LOG); \
	$(MAKE) handoff RING_VIEWS=handoff || status=1; \
	exit $$status

# GRADE INPUTS
# The grade is derived again when a kit file that it reads changes, as well as when its script does.
GRADE_KIT := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib sg13g2_stdcell/lef/sg13g2_tech.lef)
$(GRADE): $(GRADE_KIT)

# HAND-OFF VIEWS
# Both levels' views for chip integration in one folder: layout, abstract and netlist, parasitics and a timing
# model for each corner, and the constraints of each mode. Each OpenROAD session writes into logs/, and its view
# is moved into place only when the session has ended well.
HANDOFF_DIR ?= build/handoff
HANDOFF_JOBS ?= 3
HANDOFF_MODES := func shift
HANDOFF_RCX := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
OPENROAD_VIEW := openroad -no_init -no_splash -threads 1 -exit

# Capacitance scale of each corner's extraction: max RC at the slow corner, min RC at the fast one
HANDOFF_RC_slow_1p08V_125C_aged := 1.12
HANDOFF_RC_typ_1p20V_25C := 1
HANDOFF_RC_fast_1p32V_m40C := 0.88

# Timing views of the blocks inside a level, for one corner; a block's entry has % where the corner goes
handoff_block_libs = $(foreach block,$(2),$(subst %,$(1),$(block)).lib)

# $(1) is the level, $(2) the folder of its routed files, $(3) its blocks' views in this folder
define handoff_level
$(1)_HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

$(HANDOFF_DIR)/$(1).gds: $(2)/6_final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).v: $(2)/6_final.v
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).lef: $(2)/6_final.odb flow/common/abstract_lef.tcl flow/common/abstract_pin_edge.py
	mkdir -p $(HANDOFF_DIR)/logs
	VIEW_ODB=$$< VIEW_OUT=$(HANDOFF_DIR)/logs/$(1).lef $(OPENROAD_VIEW) flow/common/abstract_lef.tcl \
	  > $(HANDOFF_DIR)/logs/$(1).lef.log 2>&1
	VIEW_ODB=$$< VIEW_OUT=$(HANDOFF_DIR)/logs/$(1).lef openroad -python -no_splash -exit flow/common/abstract_pin_edge.py \
	  >> $(HANDOFF_DIR)/logs/$(1).lef.log 2>&1
	mv $(HANDOFF_DIR)/logs/$(1).lef $$@

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)_%.spef: $(2)/6_final.odb \
  flow/common/handoff_spef.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	VIEW_ODB=$$< RCX_RULES=$(HANDOFF_RCX) VIEW_RC_SCALE=$$(HANDOFF_RC_$$*) VIEW_OUT=$(HANDOFF_DIR)/logs/$(1)_$$*.spef \
	  $(OPENROAD_VIEW) flow/common/handoff_spef.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*.spef.log 2>&1
	mv $(HANDOFF_DIR)/logs/$(1)_$$*.spef $$@

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).lib): $(HANDOFF_DIR)/$(1)_%.lib: $(2)/6_final.odb \
  $(HANDOFF_DIR)/$(1)_%.spef $(call handoff_block_libs,%,$(3)) flow/common/timing_view.tcl flow/$(1)/func.sdc $(GRADE)
	mkdir -p $(HANDOFF_DIR)/logs
	VIEW_ODB=$$< VIEW_LIBS="$$(VIEW_LIBS_$$*) $(call handoff_block_libs,$$*,$(3))" VIEW_SPEF=$(HANDOFF_DIR)/$(1)_$$*.spef \
	  VIEW_NAME=$(1)_$$* VIEW_OUT=$(HANDOFF_DIR)/logs/$(1)_$$*.lib PROJECT_SDC=flow/$(1)/func.sdc \
	  $(OPENROAD_VIEW) flow/common/timing_view.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*.lib.log 2>&1
	mv $(HANDOFF_DIR)/logs/$(1)_$$*.lib $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)_$(mode).sdc): $(HANDOFF_DIR)/$(1)_%.sdc: $(2)/6_final.odb \
  flow/$(1)/%.sdc $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).spef $(call handoff_block_libs,$(corner),$(3))) \
  flow/common/handoff_sdc.tcl $(GRADE)
	mkdir -p $(HANDOFF_DIR)/logs
	VIEW_ODB=$$< VIEW_CORNERS="$(VIEW_CORNERS)" PROJECT_SDC=flow/$(1)/$$*.sdc VIEW_OUT=$(HANDOFF_DIR)/logs/$(1)_$$*.sdc \
	  $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$$(VIEW_LIBS_$(corner)) $(call handoff_block_libs,$(corner),$(3))" \
	  VIEW_SPEF_$(corner)=$(HANDOFF_DIR)/$(1)_$(corner).spef) \
	  $(OPENROAD_VIEW) flow/common/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/$(1)_$$*.sdc.log 2>&1
	mv $(HANDOFF_DIR)/logs/$(1)_$$*.sdc $$@
endef
$(eval $(call handoff_level,ring_engine,$(RING_HANDOFF)))
$(eval $(call handoff_level,brc_core,$(TOP_HANDOFF),$(HANDOFF_DIR)/ring_engine_%))
HANDOFF_VIEWS := $(ring_engine_HANDOFF_VIEWS) $(brc_core_HANDOFF_VIEWS)

.PHONY: handoff handoff-views
handoff:
	$(MAKE) ring-handoff
	$(MAKE) top-handoff RING_VIEWS=handoff
	$(MAKE) -j $(HANDOFF_JOBS) handoff-views RING_VIEWS=handoff

# The listing gives every view's size and checksum, and views.sha256 keeps the checksums in the folder.
handoff-views: $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_DIR)/views.sha256
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "HANDOFF MISSING OR EMPTY $$view"; missing=$$((missing + 1)); continue; fi; \
	  (cd $(HANDOFF_DIR) && sha256sum $${view##*/}) >> $(HANDOFF_DIR)/views.sha256; \
	  printf "%12d  %s\n" $$(stat -c %s $$view) "$$(tail -n 1 $(HANDOFF_DIR)/views.sha256)"; \
	done; \
	if [ $$missing -gt 0 ]; then echo "HANDOFF FAIL: $$missing of $(words $(HANDOFF_VIEWS)) views missing or empty"; exit 1; fi; \
	echo "HANDOFF PASS: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

# SIMULATION CHECKS
# Four-state run of the RTL after reset, and scan shift through every chain of the final netlists.
# The top's run loads the partition's netlist with its own.
SCAN_RING_NETLIST ?= $(ring_engine_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(brc_core_RESULTS)/6_final.v

.PHONY: four-state scan-shift-ring scan-shift-top simulation-fail-demos

four-state:
	scripts/own_check.sh four_state tb/run_four_state.sh

scan-shift-ring: $(GRADE)
	scripts/own_check.sh scan_shift_ring_engine tb/run_scan_shift.sh ring_engine $(SCAN_RING_NETLIST)

scan-shift-top: $(GRADE)
	scripts/own_check.sh scan_shift_brc_core tb/run_scan_shift.sh brc_core $(SCAN_TOP_NETLIST) $(SCAN_RING_NETLIST)

simulation-fail-demos: $(GRADE)
	tests/four_state_bad.sh
	tests/scan_shift_bad.sh

# LAYOUT AND TIMING CHECKS
# Clock trunk conformance of a routed database, flat timing of the top with the partition's netlist and parasitics
# in every copy, grid current density from a sign-off run's ir check, and the outline's measures.
LEVEL ?= ring_engine
ODB ?= $($(LEVEL)_RESULTS)/6_final.odb
SIGNOFF_DIR ?= $(SIGNOFF_OUT)/$(LEVEL)
FLAT_TOP ?= $(SIGNOFF_OUT)/brc_core
FLAT_RING ?= $(SIGNOFF_OUT)/ring_engine
FLAT_JOBS ?= 3
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C,flat-timing-$(mode)-$(corner)))

.PHONY: clock-trunk flat-timing $(FLAT_SESSIONS) current-density outline-ring outline-top layout-fail-demos

clock-trunk: $(GRADE)
	scripts/own_check.sh clock_trunk_$(LEVEL) $(PYTHON) scripts/clock_trunk_report.py $(LEVEL) --database $(ODB) \
	  --report build/reports/clock_trunk_$(LEVEL).txt

# CLOCK TRUNK REPORT OF EACH RUN
# Written beside the run's other reports once the level is routed. Misses do not stop the flow, because the
# sign-off's own check judges them; a report that cannot be made does. The make output keeps the summary
# without the list of misses, which the report holds.
define trunk_report
$(1)_TRUNK_REPORT := $(WORK)/reports/ihp-sg13g2/$(1)/$($(1)_VARIANT)/clock_trunk.txt
$$($(1)_TRUNK_REPORT): $$($(1)_RESULTS)/6_final.odb scripts/clock_trunk_report.py $(GRADE)
	mkdir -p $$(dir $$@)
	rm -f $$@.new
	$(PYTHON) scripts/clock_trunk_report.py $(1) --database $$< --report $$@.new > $$@.log 2>&1; status=$$$$?; \
	  if [ $$$$status -gt 1 ] || ! tail -n 1 $$@.new 2>/dev/null | grep -q "^clock_trunk: \(PASS\|FAIL\), "; then \
	    cat $$@.log; echo "clock trunk report of $(1) $($(1)_VARIANT) not written (exit $$$$status)"; exit 1; fi
	mv $$@.new $$@
	@sed -n '/^SUMMARY$$$$/,$$$$p' $$@ | grep -v "^  FAIL \|^  \.\.\. and "
endef
$(eval $(call trunk_report,ring_engine))
$(eval $(call trunk_report,brc_core))
ring-final ring-handoff: $(ring_engine_TRUNK_REPORT)
top-final top-handoff: $(brc_core_TRUNK_REPORT)

# One sta session for each mode and corner, on the final netlists and extracted parasitics of both sign-off runs
flat-timing: $(GRADE)
	rm -rf build/reports/flat_timing
	scripts/own_check.sh flat_timing $(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-timing-%:
	@mkdir -p build/reports/flat_timing
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP)/layout/final.v FLAT_RING_NETLIST=$(FLAT_RING)/layout/final.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  FLAT_RING_SPEF=$(FLAT_RING)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  timeout 3600 sta -no_init -exit scripts/flat_timing.tcl >build/reports/flat_timing/$*.log 2>&1; \
	  status=$$?; grep "^FLAT" build/reports/flat_timing/$*.log || echo "FLAT ERROR $* stopped (exit $$status), see build/reports/flat_timing/$*.log"; \
	  exit $$status

current-density: $(GRADE)
	scripts/own_check.sh current_density_$(notdir $(SIGNOFF_DIR)) $(PYTHON) scripts/check_current_density.py --signoff $(SIGNOFF_DIR)

outline-ring: $(ring_engine_RESULTS)/2_floorplan.odb
	scripts/own_check.sh outline_ring_engine $(PYTHON) scripts/check_outline.py ring_engine --database $<

outline-top: $(brc_core_RESULTS)/2_floorplan.odb
	scripts/own_check.sh outline_brc_core $(PYTHON) scripts/check_outline.py brc_core --database $<

layout-fail-demos: $(GRADE)
	tests/clock_trunk_bad.sh
	tests/flat_timing_bad.sh
	tests/current_density_bad.sh
	tests/outline_bad.sh
	tests/pin_edge_bad.sh
