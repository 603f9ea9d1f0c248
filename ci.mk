SIGNOFF ?= signoff
CI_CORES := 6
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-parts ci-model ci-function ci-flow ci-early ci-checks ci-equiv model-test cases

# two jobs, so that the function checks (six cores) run beside the flow (eight threads)
CI_JOBS := 2

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-parts

ci-parts: ci-model ci-function ci-flow ci-early ci-checks ci-equiv

# reference model

model-test:
	$(PYTHON) -m unittest model.test_model

cases:
	$(PYTHON) -m model.generate

ci-model: model-test

# bench, design description and mutants at both levels, and on the ECO's patched copy

ci-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_$(TOP)_function
	if [ -f signoff/$(TILE).toml ]; then \
	  $(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_$(TILE)_function; \
	else echo "FAIL: signoff/$(TILE).toml is missing"; exit 1; fi
	$(MAKE) --no-print-directory eco-source
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) \
	  --out $(CI_OUT)/ci_$(TOP)_eco_function

# the flow at full size, as far as it goes at each level

CI_TILE_STAGE ?= 6_final
CI_TOP_STAGE ?= 6_final

# The final stage's slacks come from the per-mode timing, one corner a session.
CI_TILE_CHECKS = $(if $(filter 6_final,$(CI_TILE_STAGE)),final-tile,$(BUILD)/$(TILE)/$(CI_TILE_STAGE).odb)
CI_TOP_CHECKS = $(if $(filter 6_final,$(CI_TOP_STAGE)),final-top,$(BUILD)/$(TOP)/$(CI_TOP_STAGE).odb)
CI_MODE_BARS := setup_slow_ps setup_fast_ps hold_slow_ps hold_fast_ps

# $(1) level, $(2) stage
define check_stage
	$(if $(filter 6_final,$(2)), \
	  $(PYTHON) scripts/check_flow.py $(BUILD)/$(1)/6_final.summary --level $(1) --require drc unrouted unconnected_supply illegal_macros && \
	  $(PYTHON) scripts/check_flow.py $(BUILD)/$(1)/6_final.func.summary --level $(1) --require $(CI_MODE_BARS) && \
	  $(PYTHON) scripts/check_flow.py $(BUILD)/$(1)/6_final.shift.summary --level $(1).shift --require $(CI_MODE_BARS), \
	  $(PYTHON) scripts/check_flow.py $(BUILD)/$(1)/$(2).summary --level $(1))
endef

ci-flow: kit
	$(MAKE) --no-print-directory $(CI_TILE_CHECKS)
	$(call check_stage,$(TILE),$(CI_TILE_STAGE))
	$(MAKE) --no-print-directory $(CI_TOP_CHECKS)
	$(call check_stage,$(TOP),$(CI_TOP_STAGE))

# constraints and taps on each placed level

# the top's sign-off configuration times the tile at the typical corner too
ci-early: ci-flow
	$(SIGNOFF) run signoff/$(TILE).toml --early $(BUILD)/$(TILE)/3_place.def -j $(CI_CORES)
	$(MAKE) --no-print-directory views-tile-typical
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/3_place.def -j $(CI_CORES)

# the withdrawn-shape check reads both levels' GDS, the top's merged one included
ci-checks: ci-flow
	$(MAKE) --no-print-directory gds-tile gds-top
	$(MAKE) --no-print-directory check-floorplan check-floorplan-top check-withdrawn check-power-sources

# the top's feed points in its sign-off configuration, from the floorplan's M9 straps

.PHONY: power-sources check-power-sources

power-sources: $(CLUSTER_DIR)/2_floorplan.odb
	$(PYTHON) scripts/power_sources.py $(CLUSTER_DIR)/2_floorplan.def signoff/$(TOP).toml

check-power-sources: $(CLUSTER_DIR)/2_floorplan.odb
	$(PYTHON) scripts/power_sources.py --check $(CLUSTER_DIR)/2_floorplan.def signoff/$(TOP).toml

# the last netlist of the flow at each level against the RTL

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv-tile EQUIV_TILE_NETLIST=$(BUILD)/$(TILE)/$(CI_TILE_STAGE).v
	$(MAKE) --no-print-directory equiv-top EQUIV_TOP_NETLIST=$(BUILD)/$(TOP)/$(CI_TOP_STAGE).v

# sign-off: every level to GDS, the sign-off command on each, then the project's own checks

STA ?= sta
FINAL_TOP_DIR ?= $(BUILD)/$(TOP)
TOP_NETLIST ?= $(BUILD)/$(TOP)/6_final.v
TOP_SPEF ?= $(BUILD)/$(TOP)/6_final.spef
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_THREADS := 4
FLAT_TIMEOUT := 3600
FLAT_DIR = $(CHECKS_DIR)/flat_timing
FLAT_TIMING_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: signoff signoff-build signoff-build-tile signoff-build-top signoff-beside signoff-equiv signoff-tile signoff-top \
  signoff-top-1.0 flat-timing $(FLAT_TIMING_RUNS) slvt-share \
  check-floorplan-top floorplan-final-tile floorplan-final-top

# The sign-off of a release, from a clean checkout, in one call. Release 1.1 is
# release 1.0's top with the functional ECO of flow/eco.mk:
#  1. the kit and the tile to GDS and views; a failure here stops the sign-off;
#  2. the tile's whole sign-off beside the top's build: release 1.0's top, then
#     the ECO on its routed database (the top's levels and power checks read the
#     tile's report, since a hardened block is signed off before its top);
#  3. the ECO top's whole sign-off beside the project's own checks on it, the
#     equivalence of each level's routed netlist, and the hand-off views with
#     their check.
# Steps 2 and 3 go on past a failure (-k), and make fails at the end if any part did.
# Thread counts are pinned: the top's flow 8 and the tile's sign-off 6 jobs; then the
# top's sign-off 12 jobs and one own check at a time (4 threads at most).
# SIGNOFF_RELEASE holds the sign-off command's release bars; with an item open it must
# be emptied on the command line, and the run is then no release.
# Release 1.0's own top sign-off is signoff-top-1.0, outside this call.
SIGNOFF_RELEASE ?= --release
SIGNOFF_TILE_CORES := 6
SIGNOFF_TOP_CORES := 12
SIGNOFF_SCAN_NETLIST = SCAN_TOP_NETLIST=$(ECO_DIR)/6_final.v

signoff: signoff-build-tile
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-tile signoff-build-top || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-top signoff-beside || status=1; \
	exit $$status

signoff-build: signoff-build-tile
	$(MAKE) --no-print-directory signoff-build-top

signoff-build-tile: kit
	$(MAKE) --no-print-directory gds-tile views-tile views-tile-typical

signoff-build-top:
	$(MAKE) --no-print-directory gds-top
	$(MAKE) --no-print-directory eco-gds eco-final check-eco-frozen

signoff-tile:
	$(SIGNOFF) run signoff/$(TILE).toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_RELEASE)

signoff-top:
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RELEASE)

signoff-top-1.0:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RELEASE)

# One after another, beside the top's sign-off, on the ECO's top: its netlist
# and parasitics, its patched RTL for the simulations and the equivalence, and
# its database for the floorplan check and the hand-off.
ECO_CHECK_RTL := $(ECO_SRC)/rtl/lpm_pkg.sv $(filter-out $(ECO_SRC)/rtl/lpm_pkg.sv,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL)))
SIGNOFF_ECO_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) FINAL_TOP_DIR=$(ECO_DIR) XCHECK_RTL_DIR=$(ECO_SRC)/rtl \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_TOP_FROM=$(ECO_DIR) TOP_NETLIST=$(ECO_DIR)/6_final.v \
  TOP_SPEF=$(ECO_DIR)/6_final.spef EQUIV_TOP_DIR=$(ECO_DIR) EQUIV_TOP_RTL="$(ECO_CHECK_RTL)"

signoff-beside:
	$(MAKE) --no-print-directory -k -j 1 signoff-own signoff-equiv handoff check-views $(SIGNOFF_SCAN_NETLIST) \
	  $(SIGNOFF_ECO_SETTINGS)

signoff-equiv:
	$(MAKE) --no-print-directory equiv-tile EQUIV_TILE_NETLIST=$(BUILD)/$(TILE)/6_final.v
	$(MAKE) --no-print-directory equiv-top EQUIV_TOP_NETLIST=$(FINAL_TOP_DIR)/6_final.v

signoff-own: flat-timing slvt-share floorplan-final-tile floorplan-final-top check-withdrawn

# flat timing of the top with every tile's netlist and parasitics, one session a mode and corner

flat-timing: $(FLAT_TIMING_RUNS)

$(FLAT_TIMING_RUNS): flat-timing-%:
	mkdir -p $(FLAT_DIR)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) TOP=$(TOP) TILE=$(TILE) OUT_DIR=$(FLAT_DIR) \
	  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) \
	  timeout $(FLAT_TIMEOUT) $(STA) -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { grep -E '^(flat timing|FAIL|Error)' $(FLAT_DIR)/$*.log; tail -3 $(FLAT_DIR)/$*.log; exit 1; }
	grep -E '^flat timing' $(FLAT_DIR)/$*.log

# SLVT share of each level's final netlist

slvt-share:
	$(PYTHON) scripts/slvt_share.py $(BUILD)/$(TILE)/6_final.v $(FINAL_TOP_DIR)/6_final.v

# floorplan and scan targets of the top, placed for CI and final for sign-off

check-floorplan-top: $(CLUSTER_DIR)/3_place.odb
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(OPENROAD) -exit -no_splash -threads 4 scripts/check_floorplan_top.tcl

floorplan-final-tile:
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) STAGE=6_final $(OPENROAD) -exit -no_splash -threads 4 scripts/check_floorplan.tcl

floorplan-final-top:
	LEVEL=$(TOP) BUILD_DIR=$(FINAL_TOP_DIR) STAGE=6_final $(OPENROAD) -exit -no_splash -threads 4 scripts/check_floorplan_top.tcl
