# Release 1.1: a functional ECO on release 1.0's routed top. The frozen RTL,
# testbench and model stay as they are, so make still rebuilds release 1.0;
# the changes are patches in eco/, applied to a copy under build/.

ECO_SRC := $(BUILD)/eco/src
ECO_DIR := $(BUILD)/$(TOP)_eco
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CHECKS_DIR := $(BUILD)/checks_eco
ECO_HANDOFF_DIR := $(BUILD)/handoff_eco

.PHONY: eco-source eco-synth eco-patch eco-top eco-final eco-gds

eco-source: $(ECO_SRC)/stamp
eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/patch.tcl
eco-top: $(ECO_DIR)/5_4_function.odb
eco-final: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.func.summary $(ECO_DIR)/6_final.shift.summary
eco-gds: $(ECO_DIR)/6_final.gds

# patched copy of the RTL, testbench, model and vectors
$(ECO_SRC)/stamp: $(ECO_PATCHES) $(RTL) $(wildcard tb/* model/*.py tests/cases/*/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || { echo "FAIL: $$patch does not apply"; exit 1; }; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.generate --case schedule > generate.log
	touch $@

# synthesis of the patched RTL, as for the released top; synth.v is replaced
# only when its content changes
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/stamp constraints/$(TOP).func.sdc $(SYNTH_SCRIPT) $(KIT_DIR)/memories.txt
	mkdir -p $(@D)/synth_new
	SYNTH_VT="LVT RVT" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOXES="$(TILE)" \
	  $(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(@D)/synth_new constraints/$(TOP).func.sdc $(ECO_SRC)/rtl \
	  $(ECO_SRC)/rtl/lpm_pkg.sv $(ECO_SRC)/rtl/$(TOP).sv > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	mv $(@D)/synth_new/synth_*.txt $(@D)/
	cmp -s $(@D)/synth_new/synth.v $(@D)/synth.v || mv $(@D)/synth_new/synth.v $(@D)/synth.v
	rm -rf $(@D)/synth_new
	$(PYTHON) scripts/cell_counts.py $(@D)/synth.v | tee $(@D)/synth_counts.txt
	touch $@

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp ;

# The patch: the logic of the new netlist that the released netlist lacks, found
# by random simulation from matching register names. Scan ports are left out,
# since scan_en is low in functional use and the chains were stitched in layout.
ECO_LIBERTY := '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*' $(TILE_VIEW_DIR)/$(TILE).slow.lib

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/synth.v $(CLUSTER_DIR)/6_final.odb scripts/eco_patch.py $(TILE_VIEW_DIR)/$(TILE).slow.lib
	$(PYTHON) scripts/eco_patch.py --old $(CLUSTER_DIR)/6_final.v --new $(ECO_DIR)/synth.v --top $(TOP) \
	  $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --hold scan_en=0 \
	  --ignore 'u_tile\d/scan_in\[\d\]' --ignore 'port:scan_out\[\d\]' \
	  --tcl $@.part --report $(ECO_DIR)/patch.rpt
	mv $@.part $@

$(ECO_DIR)/5_release.odb: $(CLUSTER_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/5_4_function.odb: $(ECO_DIR)/5_release.odb $(ECO_DIR)/patch.tcl flow/$(TOP)/function_eco.tcl \
    $(CLUSTER_SETUP) $(CLUSTER_VIEWS) constraints/$(TOP).func.sdc
	LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) $(PNR) $(PNR_FLAGS) -log $(ECO_DIR)/5_4_function.log flow/$(TOP)/function_eco.tcl

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/5_4_function.odb $(CLUSTER_SETUP) $(CLUSTER_VIEWS) flow/common/final.tcl flow/common/integrity.tcl \
    constraints/$(TOP).func.sdc
	ROUTED_STAGE=5_4_function LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) $(PNR) $(PNR_FLAGS) -log $(ECO_DIR)/6_final.log \
	  flow/common/final.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) STAGE=6_final BUILD_DIR=$(ECO_DIR) \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(ECO_DIR)/6_final_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) STAGE=6_final BUILD_DIR=$(ECO_DIR) \
	  $(OPENROAD) -exit -no_splash flow/$(TOP)/overview.tcl > $(ECO_DIR)/6_final_overview.log 2>&1
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) STAGE=6_final BUILD_DIR=$(ECO_DIR) \
	  $(OPENROAD) -exit -no_splash flow/$(TOP)/routed_picture.tcl > $(ECO_DIR)/6_final_routed_picture.log 2>&1

$(ECO_DIR)/6_final.%.summary: $(ECO_DIR)/6_final.odb flow/common/timing.tcl constraints/$(TOP).%.sdc
	for corner in slow fast; do \
	  LEVEL=$(TOP) BUILD_DIR=$(ECO_DIR) STAGE=6_final MODE=$* CORNER=$$corner $(PNR) $(PNR_FLAGS) \
	    -log $(ECO_DIR)/6_final.$*.$$corner.log flow/common/timing.tcl || exit 1; \
	done
	cat $(ECO_DIR)/6_final.$*.slow.summary $(ECO_DIR)/6_final.$*.fast.summary > $@

$(ECO_DIR)/6_final.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CLUSTER_LAYOUT_LEFS) --reference-dir $(ECO_DIR)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.lyt $(TILE_DIR)/6_final.gds flow/$(TOP)/merge_tiles.py
	GDS_ALLOW_EMPTY='fakeram.*|$(TILE)' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(ECO_DIR)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_DIR)/6_final.cells.gds \
	  -rd tech_file=$(ECO_DIR)/6_final.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_DIR)/6_final.gds.log 2>&1 || { tail -20 $(ECO_DIR)/6_final.gds.log; exit 1; }
	$(KLAYOUT) -zz -rd top_file=$(ECO_DIR)/6_final.cells.gds -rd tile_file=$(TILE_DIR)/6_final.gds \
	  -rd out_file=$@ -r flow/$(TOP)/merge_tiles.py >> $(ECO_DIR)/6_final.gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/6_final.gds.log; exit 1; }

# the removed cells in the [frozen] table of the top's ECO configuration
.PHONY: eco-frozen check-eco-frozen

eco-frozen: $(ECO_DIR)/patch.tcl
	$(PYTHON) scripts/eco_frozen.py $(ECO_DIR)/patch.rpt signoff/$(TOP)_eco.toml

check-eco-frozen: $(ECO_DIR)/patch.tcl
	$(PYTHON) scripts/eco_frozen.py --check $(ECO_DIR)/patch.rpt signoff/$(TOP)_eco.toml

# release 1.0's RTL under the patched testbench and vectors, for the figures
# that the ECO is judged against
.PHONY: eco-bench-1.0

eco-bench-1.0: $(ECO_SRC)/stamp
	mkdir -p $(ECO_CHECKS_DIR)
	sed 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_SRC)/tb/bench.f > $(ECO_CHECKS_DIR)/bench_patched.f
	SIMULATOR=$(SIMULATOR) $(PYTHON) tools/bench_runs.py --out $(ECO_CHECKS_DIR)/bench_1.0 --rtl-dir rtl \
	  --bench-list $(ECO_CHECKS_DIR)/bench_patched.f \
	  $(foreach test,workload all_tables one_lane schedule,--test "+test=$(test) +cases=$(ECO_SRC)/tests/cases") \
	  --threads $(CHECK_THREADS)
	grep -h '^FIGURE' $(ECO_CHECKS_DIR)/bench_1.0/*.log
