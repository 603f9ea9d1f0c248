CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_RTL := rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv,$(RTL))

.PHONY: equiv-tile equiv-top

# equivalence of each level's last netlist with the RTL

EQUIV_TILE_NETLIST ?=
EQUIV_TOP_NETLIST ?=
EQUIV_TOP_DIR ?= $(BUILD)/$(TOP)
EQUIV_TOP_RTL ?= $(CHECK_RTL)
EQUIV_BUDGET := 1800

equiv-tile: $(KIT_DIR)/memories.txt
	SYNTH=$(SYNTH) EQUIVALENCE=$(EQUIVALENCE) $(PYTHON) tools/equiv.py --level $(TILE) \
	  --level-dir $(BUILD)/$(TILE) --netlist "$(EQUIV_TILE_NETLIST)" --work $(CHECKS_DIR)/equiv/$(TILE) \
	  --sdc constraints/$(TILE).func.sdc --kit $(KIT_DIR) --vt "LVT RVT SLVT" \
	  --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET) --rtl $(CHECK_RTL)

equiv-top: $(KIT_DIR)/memories.txt
	SYNTH=$(SYNTH) EQUIVALENCE=$(EQUIVALENCE) $(PYTHON) tools/equiv.py --level $(TOP) \
	  --level-dir $(EQUIV_TOP_DIR) --netlist "$(EQUIV_TOP_NETLIST)" --work $(CHECKS_DIR)/equiv/$(TOP) \
	  --sdc constraints/$(TOP).func.sdc --kit $(KIT_DIR) --vt "LVT RVT SLVT" --blackbox $(TILE) \
	  --threads $(CHECK_THREADS) --budget $(EQUIV_BUDGET) --rtl $(EQUIV_TOP_RTL)

# four-state runs of the testbench from reset, and from random start states

.PHONY: sim-xcheck sim-random-start

XCHECK_TESTS := reset wake
XCHECK_RTL_DIR ?=
RANDOM_STARTS := 1 2 3

sim-xcheck:
	SIMULATOR=$(SIMULATOR) $(PYTHON) tools/bench_runs.py --out $(CHECKS_DIR)/sim/xcheck \
	  --rtl-dir "$(XCHECK_RTL_DIR)" --monitor scripts/output_xcheck.sv --threads $(CHECK_THREADS) \
	  $(foreach test,$(XCHECK_TESTS),--test +test=$(test))

sim-random-start:
	SIMULATOR=$(SIMULATOR) $(PYTHON) tools/bench_runs.py --out $(CHECKS_DIR)/sim/random_start \
	  --rtl-dir "$(XCHECK_RTL_DIR)" --monitor scripts/output_xcheck.sv --threads $(CHECK_THREADS) \
	  $(foreach test,$(XCHECK_TESTS),--test +test=$(test)) \
	  $(foreach seed,$(RANDOM_STARTS),--random-start $(seed))

# scan shift through every chain of a level's netlist, with the kit's cell models

.PHONY: scan-tile scan-top

SCAN_TILE_NETLIST ?= $(BUILD)/$(TILE)/6_final.v
SCAN_TOP_NETLIST ?= $(lastword $(wildcard $(addprefix $(BUILD)/$(TOP)/,3_place.v 4_cts.v 5_route.v 6_final.v)))
SCAN_TIMEOUT := 1800

# $(1) level, $(2) netlists, the level's own first
define scan_shift
	rm -rf $(CHECKS_DIR)/scan/$(1)
	mkdir -p $(CHECKS_DIR)/scan/$(1)
	$(PYTHON) scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $(CHECKS_DIR)/scan/$(1)/cells.v --suffix L --suffix SL
	$(PYTHON) scripts/scan_chains.py --top $(1) --out $(CHECKS_DIR)/scan/$(1) $(2)
	timeout $(SCAN_TIMEOUT) $(SIMULATOR) sim $(CHECKS_DIR)/scan/$(1)/cells.v $(2) tb/fakeram_256x64.sv \
	  $(CHECKS_DIR)/scan/$(1)/scan_shift_tb.sv -nospecify --top scan_shift_tb --threads $(CHECK_THREADS) \
	  > $(CHECKS_DIR)/scan/$(1)/sim.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/scan/$(1)/sim.log; echo "FAIL: scan shift of $(1) did not run to the end"; exit 1; }
	grep -E '^(chain|SCAN)' $(CHECKS_DIR)/scan/$(1)/sim.log
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/$(1)/sim.log && ! grep -q '^SCAN FAIL' $(CHECKS_DIR)/scan/$(1)/sim.log \
	  || { echo "FAIL: scan shift of $(1)"; exit 1; }
endef

scan-tile:
	test -f "$(SCAN_TILE_NETLIST)" || { echo "FAIL: no tile netlist $(SCAN_TILE_NETLIST)"; exit 1; }
	$(call scan_shift,$(TILE),$(SCAN_TILE_NETLIST))

scan-top:
	test -f "$(SCAN_TOP_NETLIST)" || { echo "FAIL: no stitched top netlist in $(BUILD)/$(TOP)"; exit 1; }
	test -f "$(SCAN_TILE_NETLIST)" || { echo "FAIL: no tile netlist $(SCAN_TILE_NETLIST)"; exit 1; }
	$(call scan_shift,$(TOP),$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST))

# checks of the project's own that sign-off runs beside the sign-off command

.PHONY: signoff-own

signoff-own: sim-xcheck sim-random-start scan-tile scan-top
