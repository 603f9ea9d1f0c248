HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK_DIR := $(HANDOFF_DIR)/work
HANDOFF_THREADS := 4
HANDOFF_FLAGS = -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# final database folder of each level, or a kept copy named on the command line
HANDOFF_TILE_FROM ?= $(TILE_DIR)
HANDOFF_TOP_FROM ?= $(CLUSTER_DIR)

TILE_HANDOFF := $(HANDOFF_DIR)/$(TILE)
TOP_HANDOFF := $(HANDOFF_DIR)/$(TOP)

# $(1) folder, $(2) level
handoff_files = $(addprefix $(1)/$(2),.gds .lef .v .spef $(HANDOFF_CORNERS:%=.%.lib) $(HANDOFF_MODES:%=.%.sdc))
TILE_HANDOFF_FILES := $(call handoff_files,$(TILE_HANDOFF),$(TILE))
TOP_HANDOFF_FILES := $(call handoff_files,$(TOP_HANDOFF),$(TOP))

.PHONY: handoff handoff-tile handoff-top check-views

handoff: handoff-tile handoff-top
handoff-tile: $(TILE_HANDOFF_FILES)
handoff-top: $(TOP_HANDOFF_FILES)

define copy_view
mkdir -p $(@D)
cp $< $@.part
mv $@.part $@
endef

# Every session loads the cells and the memories through the common setup.
# Extraction and the abstract take only the database, so for them these and
# the tile's views need only exist.
HANDOFF_SESSION := flow/common/setup.tcl $(KIT_DIR)/memories.txt

# layout, netlist and constraints as the flow wrote them

$(TILE_HANDOFF)/$(TILE).gds: $(HANDOFF_TILE_FROM)/6_final.gds
	$(copy_view)

$(TOP_HANDOFF)/$(TOP).gds: $(HANDOFF_TOP_FROM)/6_final.gds
	$(copy_view)

$(TILE_HANDOFF)/$(TILE).v: $(HANDOFF_TILE_FROM)/6_final.v
	$(copy_view)

$(TOP_HANDOFF)/$(TOP).v: $(HANDOFF_TOP_FROM)/6_final.v
	$(copy_view)

$(HANDOFF_MODES:%=$(TILE_HANDOFF)/$(TILE).%.sdc): $(TILE_HANDOFF)/%: constraints/%
	$(copy_view)

$(HANDOFF_MODES:%=$(TOP_HANDOFF)/$(TOP).%.sdc): $(TOP_HANDOFF)/%: constraints/%
	$(copy_view)

# parasitics, one SPEF since the platform's extraction rules hold one corner

$(TILE_HANDOFF)/$(TILE).spef: $(HANDOFF_TILE_FROM)/6_final.odb flow/handoff/parasitics.tcl \
    $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl | $(KIT_DIR)/memories.txt
	mkdir -p $(@D) $(HANDOFF_WORK_DIR)
	LEVEL=$(TILE) BUILD_DIR=$(HANDOFF_TILE_FROM) OUT=$@.part $(PNR) $(HANDOFF_FLAGS) \
	  -log $(HANDOFF_WORK_DIR)/$(TILE).spef.log flow/handoff/parasitics.tcl
	mv $@.part $@

$(TOP_HANDOFF)/$(TOP).spef: $(HANDOFF_TOP_FROM)/6_final.odb flow/handoff/parasitics.tcl \
    $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl \
    | $(KIT_DIR)/memories.txt $(TILE_HANDOFF)/$(TILE).lef $(TILE_HANDOFF)/$(TILE).slow.lib
	mkdir -p $(@D) $(HANDOFF_WORK_DIR)
	LEVEL=$(TOP) BUILD_DIR=$(HANDOFF_TOP_FROM) TILE_VIEW_DIR=$(TILE_HANDOFF) OUT=$@.part $(PNR) $(HANDOFF_FLAGS) \
	  -log $(HANDOFF_WORK_DIR)/$(TOP).spef.log flow/handoff/parasitics.tcl
	mv $@.part $@

# Abstract and timing views. The tile's own views come from the same final
# database and extraction, so they are copied. The top's are written here,
# each corner in a session of its own, since with several corners loaded the
# fast model takes the slow clock-to-output.

$(TILE_HANDOFF)/$(TILE).lef: $(VIEWS_DIR)/$(TILE).lef
	$(copy_view)

$(HANDOFF_CORNERS:%=$(TILE_HANDOFF)/$(TILE).%.lib): $(TILE_HANDOFF)/%: $(VIEWS_DIR)/%
	$(copy_view)

$(TOP_HANDOFF)/$(TOP).lef: $(HANDOFF_TOP_FROM)/6_final.odb flow/handoff/abstract.tcl \
    | $(KIT_DIR)/memories.txt $(TILE_HANDOFF)/$(TILE).lef $(TILE_HANDOFF)/$(TILE).slow.lib
	mkdir -p $(@D) $(HANDOFF_WORK_DIR)
	LEVEL=$(TOP) BUILD_DIR=$(HANDOFF_TOP_FROM) TILE_VIEW_DIR=$(TILE_HANDOFF) OUT=$@.part $(PNR) $(HANDOFF_FLAGS) \
	  -log $(HANDOFF_WORK_DIR)/$(TOP).lef.log flow/handoff/abstract.tcl
	mv $@.part $@

# The timing model counts the driving cell of the clock port into every arc,
# so the views are timed from the functional constraints without set_driving_cell.
$(HANDOFF_WORK_DIR)/$(TOP).views.sdc: constraints/$(TOP).func.sdc
	mkdir -p $(@D)
	grep -Ev '^[[:space:]]*set_driving_cell[[:space:]]' $< > $@

$(HANDOFF_CORNERS:%=$(TOP_HANDOFF)/$(TOP).%.lib): $(TOP_HANDOFF)/$(TOP).%.lib: $(HANDOFF_TOP_FROM)/6_final.odb \
    $(TOP_HANDOFF)/$(TOP).spef $(HANDOFF_WORK_DIR)/$(TOP).views.sdc flow/handoff/liberty.tcl $(HANDOFF_SESSION) \
    flow/$(TOP)/views.tcl $(TILE_HANDOFF)/$(TILE).%.lib | $(TILE_HANDOFF)/$(TILE).lef
	mkdir -p $(@D) $(HANDOFF_WORK_DIR)
	LEVEL=$(TOP) BUILD_DIR=$(HANDOFF_TOP_FROM) TILE_VIEW_DIR=$(TILE_HANDOFF) CORNER=$* \
	  SPEF=$(TOP_HANDOFF)/$(TOP).spef VIEWS_SDC=$(HANDOFF_WORK_DIR)/$(TOP).views.sdc OUT=$@.part \
	  $(PNR) $(HANDOFF_FLAGS) -log $(HANDOFF_WORK_DIR)/$(TOP).$*.log flow/handoff/liberty.tcl
	mv $@.part $@

# pins of every view against the netlist's ports, and the SPEF's nets against its nets

# $(1) folder, $(2) level
check_views = $(PYTHON) scripts/check_views.py --top $(2) --netlist $(1)/$(2).v --lef $(1)/$(2).lef \
  --lib $(HANDOFF_CORNERS:%=$(1)/$(2).%.lib) --spef $(1)/$(2).spef

check-views:
	$(call check_views,$(TILE_HANDOFF),$(TILE))
	$(call check_views,$(TOP_HANDOFF),$(TOP))
