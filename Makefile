TILE := lpm_tile
TOP := lpm_cluster
LEVELS := $(TILE) $(TOP)

BUILD := build
KIT_DIR := $(BUILD)/kit
FLOW_HOME ?= /opt/orfs/flow

SYNTH_THREADS := 4
PNR_THREADS := 8

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))

export FLOW_HOME KIT_DIR PNR_HOOK_DIR

.PHONY: all kit synth-tile synth-top floorplan-tile place-tile check-withdrawn check-floorplan clean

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

# pictures from the DEF, since the layout database is not portable between the tools

.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen LEVEL=$(LEVEL) STAGE=$(STAGE) BUILD_DIR=$(BUILD)/$(LEVEL) \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(BUILD)/$(LEVEL)/$(STAGE)_picture.log 2>&1

# project checks

check-withdrawn: $(KIT_DIR)/memories.txt
	$(PYTHON) scripts/check_withdrawn.py $(KIT_DIR) $(wildcard $(addprefix $(BUILD)/,$(LEVELS)))

check-floorplan: $(TILE_DIR)/3_place.odb
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) $(OPENROAD) -exit -no_splash -threads 4 scripts/check_floorplan.tcl

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS)) $(KIT_DIR)

# top-level flow
-include flow/$(TOP)/cluster.mk
