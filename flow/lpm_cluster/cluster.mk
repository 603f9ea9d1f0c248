CLUSTER_DIR ?= $(BUILD)/$(TOP)
CLUSTER_SETUP := flow/common/setup.tcl $(wildcard $(PNR_HOOK_DIR)/*.tcl) flow/$(TOP)/settings.tcl

# tile views from the tile flow
TILE_VIEW_DIR ?= $(VIEWS_DIR)
CLUSTER_VIEWS := $(TILE_VIEW_DIR)/$(TILE).lef $(TILE_VIEW_DIR)/$(TILE).slow.lib flow/$(TOP)/views.tcl
export TILE_VIEW_DIR

.PHONY: floorplan-top place-top congestion-top cluster-picture

floorplan-top: $(CLUSTER_DIR)/2_floorplan.odb
place-top: $(CLUSTER_DIR)/3_place.odb
congestion-top: $(CLUSTER_DIR)/3_place.congestion.rpt

$(CLUSTER_DIR)/2_floorplan.odb: $(CLUSTER_DIR)/synth.v constraints/$(TOP).func.sdc $(CLUSTER_SETUP) \
    $(CLUSTER_VIEWS) flow/common/scan.tcl flow/$(TOP)/stage_floorplan.tcl \
    flow/$(TOP)/floorplan.tcl flow/$(TOP)/fences.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/power.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/2_floorplan.log \
	  flow/$(TOP)/stage_floorplan.tcl
	$(MAKE) --no-print-directory cluster-picture STAGE=2_floorplan

$(CLUSTER_DIR)/3_place.odb: $(CLUSTER_DIR)/2_floorplan.odb $(CLUSTER_SETUP) $(CLUSTER_VIEWS) \
    flow/common/scan.tcl flow/$(TOP)/stage_place.tcl flow/$(TOP)/scan.tcl flow/$(TOP)/report_paths.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/3_place.log \
	  flow/$(TOP)/stage_place.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) STAGE=3_place $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/3_place_paths.log \
	  flow/$(TOP)/report_paths.tcl
	$(MAKE) --no-print-directory cluster-picture STAGE=3_place

# global routing of the placed top, with the band's busiest cut and a map
$(CLUSTER_DIR)/3_place.congestion.rpt: $(CLUSTER_DIR)/3_place.odb $(CLUSTER_SETUP) \
    flow/$(TOP)/congestion.tcl flow/$(TOP)/congestion_map.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/3_congestion.log \
	  flow/$(TOP)/congestion.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) \
	  $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) flow/$(TOP)/congestion_map.tcl \
	  > $(CLUSTER_DIR)/3_congestion_map.log 2>&1

# the common pictures, and an overview with the cells as a density map
cluster-picture:
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) STAGE=$(STAGE) BUILD_DIR=$(CLUSTER_DIR) \
	  $(OPENROAD) -exit -no_splash flow/common/picture.tcl > $(CLUSTER_DIR)/$(STAGE)_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) STAGE=$(STAGE) BUILD_DIR=$(CLUSTER_DIR) \
	  $(OPENROAD) -exit -no_splash flow/$(TOP)/overview.tcl > $(CLUSTER_DIR)/$(STAGE)_overview.log 2>&1
