CLUSTER_DIR ?= $(BUILD)/$(TOP)
CLUSTER_SETUP := flow/common/setup.tcl $(wildcard $(PNR_HOOK_DIR)/*.tcl) flow/$(TOP)/settings.tcl

# tile views from the tile flow
TILE_VIEW_DIR ?= $(VIEWS_DIR)
CLUSTER_VIEWS := $(TILE_VIEW_DIR)/$(TILE).lef $(TILE_VIEW_DIR)/$(TILE).slow.lib $(TILE_VIEW_DIR)/$(TILE).fast.lib \
    flow/$(TOP)/views.tcl
export TILE_VIEW_DIR

# The sign-off times the top at the typical corner too, so the tile gets a
# typical view, written like the other two in a session of its own.
.PHONY: views-tile-typical
views-tile-typical: $(VIEWS_DIR)/$(TILE).typical.lib

$(VIEWS_DIR)/$(TILE).typical.lib: $(TILE_DIR)/$(VIEW_STAGE).odb flow/common/views.tcl $(COMMON_SETUP) \
    constraints/$(TILE).func.sdc
	mkdir -p $(VIEWS_DIR)
	LEVEL=$(TILE) BUILD_DIR=$(TILE_DIR) STAGE=$(VIEW_STAGE) CORNER=typical $(PNR) $(PNR_FLAGS) \
	  -log $(VIEWS_DIR)/typical.log flow/common/views.tcl

.PHONY: floorplan-top place-top congestion-top cluster-picture

floorplan-top: $(CLUSTER_DIR)/2_floorplan.odb
place-top: $(CLUSTER_DIR)/3_place.odb
congestion-top: $(CLUSTER_DIR)/3_place.congestion.rpt

$(CLUSTER_DIR)/2_floorplan.odb: $(CLUSTER_DIR)/synth.v constraints/$(TOP).func.sdc $(CLUSTER_SETUP) \
    $(CLUSTER_VIEWS) flow/common/floorplan.tcl flow/common/scan.tcl \
    flow/$(TOP)/floorplan.tcl flow/$(TOP)/fences.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/power.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/2_floorplan.log \
	  flow/common/floorplan.tcl
	$(MAKE) --no-print-directory cluster-picture STAGE=2_floorplan

$(CLUSTER_DIR)/3_place.odb: $(CLUSTER_DIR)/2_floorplan.odb $(CLUSTER_SETUP) $(CLUSTER_VIEWS) \
    flow/common/place.tcl flow/common/scan.tcl flow/$(TOP)/scan.tcl \
    flow/$(TOP)/release_fences.tcl \
    flow/$(TOP)/report_paths.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/3_place.log \
	  flow/common/place.tcl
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

# clock tree, global route, detailed route and final database

.PHONY: cts-top grt-top route-top eco-top final-top gds-top

cts-top: $(CLUSTER_DIR)/4_cts.odb
grt-top: $(CLUSTER_DIR)/5_1_grt.odb
route-top: $(CLUSTER_DIR)/5_route.odb
eco-top: $(CLUSTER_DIR)/5_3_eco.odb
final-top: $(CLUSTER_DIR)/6_final.odb $(CLUSTER_DIR)/6_final.func.summary $(CLUSTER_DIR)/6_final.shift.summary
gds-top: $(CLUSTER_DIR)/6_final.gds

$(CLUSTER_DIR)/4_cts.odb: $(CLUSTER_DIR)/3_place.odb $(CLUSTER_SETUP) $(CLUSTER_VIEWS) constraints/$(TOP).func.sdc \
    flow/$(TOP)/cts.tcl flow/$(TOP)/clock_report.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/4_cts.log flow/$(TOP)/cts.tcl
	$(MAKE) --no-print-directory cluster-picture STAGE=4_cts

# global route with repair on its wires, judged before the detailed route
$(CLUSTER_DIR)/5_1_grt.odb: $(CLUSTER_DIR)/4_cts.odb $(CLUSTER_SETUP) $(CLUSTER_VIEWS) flow/$(TOP)/global_route.tcl \
    flow/$(TOP)/edge_clock.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/5_1_grt.log flow/$(TOP)/global_route.tcl

$(CLUSTER_DIR)/5_route.odb: $(CLUSTER_DIR)/5_1_grt.odb $(CLUSTER_SETUP) $(CLUSTER_VIEWS) flow/$(TOP)/detail_route.tcl
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/5_route.log flow/$(TOP)/detail_route.tcl
	$(MAKE) --no-print-directory cluster-picture STAGE=5_route

# slew and load limits of both modes mended on the extracted routed top
$(CLUSTER_DIR)/5_3_eco.odb: $(CLUSTER_DIR)/5_route.odb $(CLUSTER_SETUP) $(CLUSTER_VIEWS) flow/$(TOP)/eco.tcl \
    constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
	LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/5_3_eco.log flow/$(TOP)/eco.tcl

$(CLUSTER_DIR)/6_final.odb: $(CLUSTER_DIR)/5_3_eco.odb $(CLUSTER_SETUP) $(CLUSTER_VIEWS) flow/common/final.tcl flow/common/integrity.tcl \
    constraints/$(TOP).func.sdc
	ROUTED_STAGE=5_3_eco LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/6_final.log flow/common/final.tcl
	$(MAKE) --no-print-directory cluster-picture STAGE=6_final
	QT_QPA_PLATFORM=offscreen LEVEL=$(TOP) STAGE=6_final BUILD_DIR=$(CLUSTER_DIR) \
	  $(OPENROAD) -exit -no_splash flow/$(TOP)/routed_picture.tcl > $(CLUSTER_DIR)/6_final_routed_picture.log 2>&1

# extracted timing of each mode with the tiles' views, one corner a session
$(CLUSTER_DIR)/6_final.%.summary: $(CLUSTER_DIR)/6_final.odb flow/common/timing.tcl constraints/$(TOP).%.sdc
	for corner in slow fast; do \
	  LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) STAGE=6_final MODE=$* CORNER=$$corner $(PNR) $(PNR_FLAGS) \
	    -log $(CLUSTER_DIR)/6_final.$*.$$corner.log flow/common/timing.tcl || exit 1; \
	done
	cat $(CLUSTER_DIR)/6_final.$*.slow.summary $(CLUSTER_DIR)/6_final.$*.fast.summary > $@

# GDS: the routed DEF merged with the cells' layouts, then the tiles' own GDS put in
# for the empty tile cells, so that the top holds each tile as a cell
CLUSTER_LAYOUT_LEFS := $(TILE_LAYOUT_LEFS) $(TILE_VIEW_DIR)/$(TILE).lef

$(CLUSTER_DIR)/6_final.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CLUSTER_LAYOUT_LEFS) --reference-dir $(CLUSTER_DIR)

$(CLUSTER_DIR)/6_final.gds: $(CLUSTER_DIR)/6_final.odb $(CLUSTER_DIR)/6_final.lyt $(TILE_DIR)/6_final.gds \
    flow/$(TOP)/merge_tiles.py
	GDS_ALLOW_EMPTY='fakeram.*|$(TILE)' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(CLUSTER_DIR)/6_final.def \
	  -rd in_files="$(TILE_CELL_GDS)" -rd seal_file="" -rd out_file=$(CLUSTER_DIR)/6_final.cells.gds \
	  -rd tech_file=$(CLUSTER_DIR)/6_final.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(CLUSTER_DIR)/6_final.gds.log 2>&1 || { tail -20 $(CLUSTER_DIR)/6_final.gds.log; exit 1; }
	$(KLAYOUT) -zz -rd top_file=$(CLUSTER_DIR)/6_final.cells.gds -rd tile_file=$(TILE_DIR)/6_final.gds \
	  -rd out_file=$@ -r flow/$(TOP)/merge_tiles.py >> $(CLUSTER_DIR)/6_final.gds.log 2>&1 \
	  || { tail -20 $(CLUSTER_DIR)/6_final.gds.log; exit 1; }

# the flow's own static IR drop of the final top, for judging grid changes
# between sign-off runs (flow/lpm_cluster/ir_probe.tcl)
.PHONY: ir-probe-top
ir-probe-top: $(CLUSTER_DIR)/6_final.odb signoff/$(TOP).toml
	mkdir -p $(CLUSTER_DIR)/ir_probe
	for net in VDD VSS; do \
	  LEVEL=$(TOP) BUILD_DIR=$(CLUSTER_DIR) STAGE=6_final IR_NET=$$net IR_OUT=$(CLUSTER_DIR)/ir_probe \
	    $(PNR) $(PNR_FLAGS) -log $(CLUSTER_DIR)/ir_probe/$$net.log flow/$(TOP)/ir_probe.tcl || exit 1; \
	  grep -E 'Worstcase IR drop|Percentage drop' $(CLUSTER_DIR)/ir_probe/$$net.log; \
	done
