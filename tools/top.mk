# =============================================================================
# top.mk : top-level layout tool runs
# =============================================================================

# Included by the main Makefile after flow.mk, whose tools, kit paths,
# content stamps and synthesis targets it uses.

TOP_DIR     := $(BUILD)/dsb_top
TOP_NETLIST ?= $(SYNTH_TOP)/dsb_top.v
PART_VIEWS  ?= $(PART_DIR)/views
PART_LEF    ?= $(PART_VIEWS)/dsb_part.lef
PART_LIB    ?= $(PART_VIEWS)/dsb_part_slow.lib

# Four threads on cores of their own, so that a partition run beside it
# keeps its pace.
TOP_THREADS ?= 4
TOP_CORES   ?= 8-11

export TOP_DIR
export TOP_NETLIST
export PART_LEF
export PART_LIB

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

.PHONY: floorplan-top place-top early-top picture-top

floorplan-top: $(TOP_DIR)/2_grid.odb
place-top:     $(TOP_DIR)/3_place.def
early-top:     $(TOP_DIR)/early.done
picture-top:   $(TOP_DIR)/dsb_top.png

TOP_STAGE = THREADS=$(TOP_THREADS) taskset -c $(TOP_CORES) \
  $(LAYPNR) -threads $(TOP_THREADS) -exit -log $(TOP_DIR)/logs/$(1).log flow/top/$(1).tcl \
  > /dev/null || { tail -30 $(TOP_DIR)/logs/$(1).log; exit 1; }

$(eval $(call content_stamp,$(TOP_DIR)/stamps/floorplan.sha,\
  $(TOP_NETLIST) $(PART_LEF) $(PART_LIB) flow/top/floorplan.tcl $(FLOW_COMMON) $(TOP_SDC_FILES),$(LAYPNR)))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/grid.sha,\
  $(TOP_DIR)/stamps/floorplan.sha flow/top/grid.tcl,))
$(eval $(call content_stamp,$(TOP_DIR)/stamps/place.sha,\
  $(TOP_DIR)/stamps/grid.sha flow/top/place.tcl,))

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/floorplan.sha
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(call TOP_STAGE,floorplan)

$(TOP_DIR)/2_grid.odb: $(TOP_DIR)/stamps/grid.sha $(TOP_DIR)/1_floorplan.odb
	$(call TOP_STAGE,grid)

$(TOP_DIR)/3_place.def: $(TOP_DIR)/stamps/place.sha $(TOP_DIR)/2_grid.odb
	$(call TOP_STAGE,place)

# -----------------------------------------------------------------------------
# Checks and picture
# -----------------------------------------------------------------------------

$(TOP_DIR)/early.done: $(TOP_DIR)/3_place.def $(TOP_SDC_FILES) signoff/dsb_top.toml
	$(SIGNOFF) run signoff/dsb_top.toml --early $(TOP_DIR)/3_place.def
	touch $@

# openroad draws the picture, since laypnr draws none; it reads the DEF.
$(TOP_DIR)/dsb_top.png: $(TOP_DIR)/3_place.def flow/top/picture.tcl
	LAYOUT_DEF=$(TOP_DIR)/3_place.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/top/picture.tcl > $(TOP_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/picture.log; exit 1; }
