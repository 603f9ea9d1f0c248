TILE := lpm_tile
TOP := lpm_cluster
LEVELS := $(TILE) $(TOP)

BUILD := build
KIT_DIR := $(BUILD)/kit
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout

SYNTH_THREADS := 4
PNR_THREADS := 8

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))

export FLOW_HOME KIT_DIR PNR_HOOK_DIR

.PHONY: all kit synth-tile synth-top floorplan-tile place-tile cts-tile route-tile final-tile gds-tile views-tile check-withdrawn check-floorplan clean

all: place-tile synth-top

# memory set without the withdrawn shape

kit: $(KIT_DIR)/memories.txt

$(KIT_DIR)/memories.txt: kit/prepare_kit.py
	$(PYTHON) kit/prepare_kit.py --out $(KIT_DIR)

# synthesis, one netlist a level at the slow corner

synth-tile: $(BUILD)/$(TILE)/synth.v
synth-top: $(BUILD)/$(TOP)/synth.v

$(BUILD)/$(TILE)/synth.stamp: SYNTH_VT := LVT RVT
$(BUILD)/$(TOP)/synth.stamp: SYNTH_VT := LVT RVT
$(BUILD)/$(TOP)/synth.stamp: SYNTH_BLACKBOXES := $(TILE)

# synth.v is replaced only when its content changes, so the layout stages restart
# only from a netlist that differs
$(BUILD)/%/synth.stamp: $(RTL) constraints/%.func.sdc $(SYNTH_SCRIPT) $(KIT_DIR)/memories.txt
	mkdir -p $(@D)/synth_new
	SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	  $(SYNTH) $(SYNTH_SCRIPT) $* $(@D)/synth_new constraints/$*.func.sdc rtl rtl/lpm_pkg.sv rtl/$*.sv > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	mv $(@D)/synth_new/synth_*.txt $(@D)/
	cmp -s $(@D)/synth_new/synth.v $(@D)/synth.v || mv $(@D)/synth_new/synth.v $(@D)/synth.v
	rm -rf $(@D)/synth_new
	$(PYTHON) scripts/cell_counts.py $(@D)/synth.v | tee $(@D)/synth_counts.txt
	touch $@

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp ;

.SECONDARY: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.stamp)

# tile layout, one database and DEF a stage

TILE_DIR := $(BUILD)/$(TILE)
COMMON_SETUP := flow/common/setup.tcl $(wildcard $(PNR_HOOK_DIR)/*.tcl) flow/$(TILE)/settings.tcl

floorplan-tile: $(TILE_DIR)/2_floorplan.odb
place-tile: $(TILE_DIR)/3_place.odb

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/synth.v constraints/$(TILE).func.sdc $(COMMON_SETUP) \
    flow/common/floorplan.tcl flow/common/scan.tcl \
    flow/$(TILE)/floorplan.tcl flow/$(TILE)/pins.tcl flow/$(TILE)/power.tcl
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) -log $(TILE_DIR)/2_floorplan.log flow/common/floorplan.tcl
	$(MAKE) --no-print-directory picture LEVEL=$(TILE) STAGE=2_floorplan

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/2_floorplan.odb $(COMMON_SETUP) \
    flow/common/place.tcl flow/common/scan.tcl flow/$(TILE)/scan.tcl
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) -log $(TILE_DIR)/3_place.log flow/common/place.tcl
	$(MAKE) --no-print-directory picture LEVEL=$(TILE) STAGE=3_place

cts-tile: $(TILE_DIR)/4_cts.odb

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/3_place.odb $(COMMON_SETUP) flow/common/cts.tcl constraints/$(TILE).func.sdc
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) -log $(TILE_DIR)/4_cts.log flow/common/cts.tcl
	$(MAKE) --no-print-directory picture LEVEL=$(TILE) STAGE=4_cts

route-tile: $(TILE_DIR)/5_route.odb

$(TILE_DIR)/5_route.odb: $(TILE_DIR)/4_cts.odb $(COMMON_SETUP) flow/common/route.tcl
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) -log $(TILE_DIR)/5_route.log flow/common/route.tcl
	$(MAKE) --no-print-directory picture LEVEL=$(TILE) STAGE=5_route

final-tile: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.func.summary $(TILE_DIR)/6_final.shift.summary
gds-tile: $(TILE_DIR)/6_final.gds

$(TILE_DIR)/6_final.odb: $(TILE_DIR)/5_route.odb $(COMMON_SETUP) flow/common/final.tcl flow/common/integrity.tcl constraints/$(TILE).func.sdc
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) $(PNR) $(PNR_FLAGS) -log $(TILE_DIR)/6_final.log flow/common/final.tcl
	$(MAKE) --no-print-directory picture LEVEL=$(TILE) STAGE=6_final

# extracted timing of each mode, one corner a session
$(TILE_DIR)/6_final.%.summary: $(TILE_DIR)/6_final.odb flow/common/timing.tcl constraints/$(TILE).%.sdc
	for corner in slow fast; do \
	  LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) STAGE=6_final MODE=$* CORNER=$$corner $(PNR) $(PNR_FLAGS) \
	    -log $(TILE_DIR)/6_final.$*.$$corner.log flow/common/timing.tcl || exit 1; \
	done
	cat $(TILE_DIR)/6_final.$*.slow.summary $(TILE_DIR)/6_final.$*.fast.summary > $@

# GDS: the routed DEF merged with the cells' layouts by KLayout. The memories have no
# layout and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram_256x64.lef
TILE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_DIR)/6_final.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_LAYOUT_LEFS) --reference-dir $(TILE_DIR)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TILE) -rd in_def=$(TILE_DIR)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_DIR)/6_final.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TILE_DIR)/6_final.gds.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/6_final.gds.log; exit 1; }

# Views for the top, each corner in a session of its own so that the fast model keeps
# its own delays. VIEW_STAGE=4_cts gives early views from the clock tree database.
VIEW_STAGE ?= 6_final
VIEWS_DIR := $(TILE_DIR)/views
TILE_VIEWS := $(VIEWS_DIR)/$(TILE).lef $(VIEWS_DIR)/$(TILE).slow.lib $(VIEWS_DIR)/$(TILE).fast.lib

views-tile: $(TILE_VIEWS)

$(VIEWS_DIR)/$(TILE).slow.lib $(VIEWS_DIR)/$(TILE).lef &: $(TILE_DIR)/$(VIEW_STAGE).odb flow/common/views.tcl $(COMMON_SETUP) \
    constraints/$(TILE).func.sdc
	mkdir -p $(VIEWS_DIR)
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) STAGE=$(VIEW_STAGE) CORNER=slow $(PNR) $(PNR_FLAGS) \
	  -log $(VIEWS_DIR)/slow.log flow/common/views.tcl

$(VIEWS_DIR)/$(TILE).fast.lib: $(TILE_DIR)/$(VIEW_STAGE).odb flow/common/views.tcl $(COMMON_SETUP) \
    constraints/$(TILE).func.sdc
	mkdir -p $(VIEWS_DIR)
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) STAGE=$(VIEW_STAGE) CORNER=fast $(PNR) $(PNR_FLAGS) \
	  -log $(VIEWS_DIR)/fast.log flow/common/views.tcl

# pictures from the DEF, since the layout database is not portable between the tools

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen LEVEL=$(LEVEL) STAGE=$(STAGE) BUILD_DIR=$(BUILD)/$(LEVEL) \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/$(LEVEL)/$(STAGE)_picture.log 2>&1

# project checks

check-withdrawn: $(KIT_DIR)/memories.txt
	$(PYTHON) scripts/check_withdrawn.py $(KIT_DIR) $(wildcard $(addprefix $(BUILD)/,$(LEVELS)) $(FINAL_TOP_DIR) $(TILE_HANDOFF) $(TOP_HANDOFF))

check-floorplan: $(TILE_DIR)/3_place.odb
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) $(OPENROAD) -exit -no_splash -threads 4 scripts/check_floorplan.tcl

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(KIT_DIR)

# top-level flow
-include flow/$(TOP)/cluster.mk
include flow/eco.mk
include flow/handoff.mk

include ci.mk
include tools/checks.mk
