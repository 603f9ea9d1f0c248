SIGNOFF ?= signoff
CI_CORES := 6
CI_OUT := $(BUILD)/signoff

.PHONY: ci ci-model ci-function ci-flow ci-early ci-checks ci-equiv model-test cases

ci: ci-model ci-function ci-flow ci-early ci-checks ci-equiv

# reference model

model-test:
	$(PYTHON) -m unittest model.test_model

cases:
	$(PYTHON) -m model.generate

ci-model: model-test

# bench, design description and mutants at both levels

ci-function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_$(TOP)_function
	if [ -f signoff/$(TILE).toml ]; then \
	  $(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench,mutants -j $(CI_CORES) --out $(CI_OUT)/ci_$(TILE)_function; \
	else echo "FAIL: signoff/$(TILE).toml is missing"; exit 1; fi

# the flow at full size, as far as it goes at each level

CI_TILE_STAGE ?= 6_final
CI_TOP_STAGE ?= 3_place

ci-flow: kit
	$(MAKE) --no-print-directory $(BUILD)/$(TILE)/$(CI_TILE_STAGE).odb
	$(PYTHON) scripts/check_flow.py $(BUILD)/$(TILE)/$(CI_TILE_STAGE).summary --level $(TILE)
	$(MAKE) --no-print-directory $(BUILD)/$(TOP)/$(CI_TOP_STAGE).odb
	$(PYTHON) scripts/check_flow.py $(BUILD)/$(TOP)/$(CI_TOP_STAGE).summary --level $(TOP)

# constraints and taps on each placed level

ci-early: ci-flow
	$(SIGNOFF) run signoff/$(TILE).toml --early $(BUILD)/$(TILE)/3_place.def -j $(CI_CORES)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/3_place.def -j $(CI_CORES)

ci-checks: ci-flow
	$(MAKE) --no-print-directory check-floorplan check-withdrawn

# the last netlist of the flow at each level against the RTL

ci-equiv: ci-flow
	$(MAKE) --no-print-directory equiv-tile EQUIV_TILE_NETLIST=$(BUILD)/$(TILE)/$(CI_TILE_STAGE).v
	$(MAKE) --no-print-directory equiv-top EQUIV_TOP_NETLIST=$(BUILD)/$(TOP)/$(CI_TOP_STAGE).v
