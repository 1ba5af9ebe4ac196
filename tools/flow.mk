# =============================================================================
# flow.mk : synthesis and layout tool runs for the partition and top
# =============================================================================

# -----------------------------------------------------------------------------
# Tools and kit
# -----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
KLAYOUT ?= klayout
OPENROAD ?= openroad

# Eight threads on cores of their own, so that a top-level run beside it
# keeps its pace.
THREADS    ?= 8
PART_CORES ?= 0-7

export PDK_ROOT     ?= /opt/pdk
export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

BUILD := build

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The package comes first, since every module imports it.
COMMON_RTL := rtl/common/dsb_pkg.sv $(filter-out rtl/common/dsb_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
PART_RTL   ?= $(sort $(wildcard rtl/part/*.sv))
TOP_RTL    ?= $(sort $(wildcard rtl/top/*.sv))

PART_SDC_FILES := $(wildcard constraints/dsb_part.*.sdc)
TOP_SDC_FILES  := $(wildcard constraints/dsb_top.*.sdc)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hashes of a step's inputs and settings, and is rewritten
# only when they change, so a step reruns on new content and never on a
# mere touch or a fresh checkout.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

comma := ,
empty :=
space := $(empty) $(empty)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_PART := $(BUILD)/synth/dsb_part
SYNTH_TOP  := $(BUILD)/synth/dsb_top

$(eval $(call content_stamp,$(SYNTH_PART)/inputs.sha,\
  $(COMMON_RTL) $(PART_RTL) $(PART_SDC_FILES) tools/synth_part.tcl tools/synth_dont_use.tcl,\
  $(GATESYN) $(PART_RTL)))

$(SYNTH_PART)/dsb_part.v: $(SYNTH_PART)/inputs.sha
	rm -rf $(SYNTH_PART)/stages $@
	SYNTH_DIR=$(SYNTH_PART) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(COMMON_RTL) $(PART_RTL)" SYNTH_SDC=constraints/dsb_part.func.sdc \
	SYNTH_DONT_USE=tools/synth_dont_use.tcl \
	taskset -c $(PART_CORES) $(GATESYN) tools/synth_part.tcl > $(SYNTH_PART)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_PART)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_PART)/synth.log || true

# The partition's slow view and abstract count where they have been written.
$(eval $(call content_stamp,$(SYNTH_TOP)/inputs.sha,\
  $(COMMON_RTL) $(PART_RTL) $(TOP_RTL) $(TOP_SDC_FILES) tools/synth_top.tcl tools/synth_dont_use.tcl \
  $(wildcard $(BUILD)/dsb_part/views/dsb_part_slow.lib $(BUILD)/dsb_part/views/dsb_part.lef),\
  $(GATESYN) $(PART_RTL) $(TOP_RTL)))

$(SYNTH_TOP)/dsb_top.v: $(SYNTH_TOP)/inputs.sha
	rm -rf $(SYNTH_TOP)/stages $@
	SYNTH_DIR=$(SYNTH_TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_RTL="$(COMMON_RTL) $(PART_RTL) $(TOP_RTL)" SYNTH_SDC=constraints/dsb_top.func.sdc \
	PART_VIEWS=$(BUILD)/dsb_part/views \
	SYNTH_DONT_USE=tools/synth_dont_use.tcl \
	$(GATESYN) tools/synth_top.tcl > $(SYNTH_TOP)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_TOP)/synth.log; exit 1; }
	grep -h "FLOW-040" $(SYNTH_TOP)/synth.log || true

# -----------------------------------------------------------------------------
# Partition layout
# -----------------------------------------------------------------------------

PART_DIR    := $(BUILD)/dsb_part
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# Each stage reads the database of the one before and writes its own.
export PART_DIR
export PART_NETLIST := $(SYNTH_PART)/dsb_part.v
export THREADS

PART_STAGE = taskset -c $(PART_CORES) $(LAYPNR) -threads $(THREADS) -exit -log $(PART_DIR)/logs/$(1).log flow/part/$(1).tcl \
  > /dev/null || { tail -30 $(PART_DIR)/logs/$(1).log; exit 1; }

$(eval $(call content_stamp,$(PART_DIR)/stamps/floorplan.sha,\
  $(PART_NETLIST) flow/part/floorplan.tcl $(FLOW_COMMON) $(PART_SDC_FILES),$(LAYPNR)))
$(eval $(call content_stamp,$(PART_DIR)/stamps/scan.sha,\
  $(PART_DIR)/stamps/floorplan.sha flow/part/scan.tcl,))
$(eval $(call content_stamp,$(PART_DIR)/stamps/grid.sha,\
  $(PART_DIR)/stamps/scan.sha flow/part/grid.tcl,))
$(eval $(call content_stamp,$(PART_DIR)/stamps/place.sha,\
  $(PART_DIR)/stamps/grid.sha flow/part/place.tcl,))

$(PART_DIR)/1_floorplan.odb: $(PART_DIR)/stamps/floorplan.sha
	mkdir -p $(PART_DIR)/logs $(PART_DIR)/reports
	$(call PART_STAGE,floorplan)

$(PART_DIR)/2_scan.odb: $(PART_DIR)/stamps/scan.sha $(PART_DIR)/1_floorplan.odb
	$(call PART_STAGE,scan)

$(PART_DIR)/3_grid.odb: $(PART_DIR)/stamps/grid.sha $(PART_DIR)/2_scan.odb
	$(call PART_STAGE,grid)

$(PART_DIR)/4_place.def: $(PART_DIR)/stamps/place.sha $(PART_DIR)/3_grid.odb
	$(call PART_STAGE,place)

$(eval $(call content_stamp,$(PART_DIR)/stamps/cts.sha,\
  $(PART_DIR)/stamps/place.sha flow/part/cts.tcl,))
$(eval $(call content_stamp,$(PART_DIR)/stamps/grt.sha,\
  $(PART_DIR)/stamps/cts.sha flow/part/grt.tcl,))
$(eval $(call content_stamp,$(PART_DIR)/stamps/route.sha,\
  $(PART_DIR)/stamps/grt.sha flow/part/route.tcl,))
$(eval $(call content_stamp,$(PART_DIR)/stamps/gds.sha,\
  $(PART_DIR)/stamps/route.sha flow/part/gds.py,$(KLAYOUT)))

$(PART_DIR)/5_cts.odb: $(PART_DIR)/stamps/cts.sha $(PART_DIR)/4_place.def
	$(call PART_STAGE,cts)

$(PART_DIR)/6_grt.odb: $(PART_DIR)/stamps/grt.sha $(PART_DIR)/5_cts.odb
	$(call PART_STAGE,grt)

$(PART_DIR)/final.def: $(PART_DIR)/stamps/route.sha $(PART_DIR)/6_grt.odb
	$(call PART_STAGE,route)

# The cells' and memories' layouts merged under the routed DEF
PART_LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
PART_GDS_FILES := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

$(PART_DIR)/final.gds: $(PART_DIR)/stamps/gds.sha $(PART_DIR)/final.def
	taskset -c $(PART_CORES) $(KLAYOUT) -zz -r flow/part/gds.py \
	  -rd def_path=$(PART_DIR)/final.def -rd lefs="$(PART_LEF_FILES)" -rd cells="$(PART_GDS_FILES)" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd output=$@ \
	  > $(PART_DIR)/logs/gds.log 2>&1 || { tail -30 $(PART_DIR)/logs/gds.log; exit 1; }

# Each corner's extraction, by the extractor that sign-off runs (OpenROAD),
# from the DEF that sign-off reads
$(eval $(call content_stamp,$(PART_DIR)/stamps/extraction.sha,\
  $(PART_DIR)/stamps/route.sha flow/views/extract.tcl,$(PART_LEF_FILES)))

$(PART_DIR)/extraction/slow.spef: $(PART_DIR)/stamps/extraction.sha $(PART_DIR)/final.def
	mkdir -p $(@D)
	EXTRACT_DIR=$(@D) EXTRACT_DEF=$(PART_DIR)/final.def EXTRACT_LEFS="$(PART_LEF_FILES)" \
	  taskset -c $(PART_CORES) $(OPENROAD) -no_splash -no_init -threads 1 -exit flow/views/extract.tcl \
	  > $(PART_DIR)/logs/extraction.log 2>&1 || { tail -30 $(PART_DIR)/logs/extraction.log; exit 1; }

# The abstract and one timing view a corner, each in a session of its own
PART_VIEW_FILES := $(foreach corner,slow typ fast,$(PART_DIR)/views/dsb_part_$(corner).lib)

$(eval $(call content_stamp,$(PART_DIR)/stamps/views.sha,\
  $(PART_DIR)/stamps/extraction.sha flow/part/views.tcl,))

$(PART_DIR)/views/dsb_part_%.lib: $(PART_DIR)/stamps/views.sha $(PART_DIR)/final.def $(PART_DIR)/extraction/slow.spef
	CORNER=$* taskset -c $(PART_CORES) $(LAYPNR) -threads $(THREADS) -exit -log $(PART_DIR)/logs/views_$*.log \
	  flow/part/views.tcl > /dev/null || { tail -30 $(PART_DIR)/logs/views_$*.log; exit 1; }

$(PART_DIR)/views/dsb_part.lef: $(PART_DIR)/views/dsb_part_slow.lib
	test -f $@

# The routed partition's picture for the hand-off notes
.PHONY: picture-part
picture-part: doc/partition.png

doc/partition.png: flow/top/picture.py $(PART_DIR)/final.gds
	taskset -c $(PART_CORES) $(KLAYOUT) -zz -r flow/top/picture.py \
	  -rd gds=$(PART_DIR)/final.gds -rd image=$@ -rd picture_width=560 -rd part_def=$(PART_DIR)/final.def \
	  > $(PART_DIR)/logs/picture.log 2>&1 || { tail -20 $(PART_DIR)/logs/picture.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

$(eval $(call content_stamp,$(PART_DIR)/stamps/early.sha,\
  $(PART_DIR)/stamps/place.sha signoff/dsb_part.toml signoff/dsb_part.limits.toml,$(SIGNOFF)))
$(eval $(call content_stamp,$(PART_DIR)/stamps/check.sha,\
  $(PART_DIR)/stamps/place.sha scripts/check_floorplan.tcl flow/common/spares.tcl,))

$(PART_DIR)/early.done: $(PART_DIR)/stamps/early.sha $(PART_DIR)/4_place.def
	$(SIGNOFF) run signoff/dsb_part.toml --early $(PART_DIR)/4_place.def
	touch $@

$(PART_DIR)/floorplan_check.txt: $(PART_DIR)/stamps/check.sha $(PART_DIR)/4_place.def
	PART_DB=$(PART_DIR)/4_place.odb $(LAYPNR) -exit scripts/check_floorplan.tcl > $@.log 2>&1 \
	  || { tail -30 $@.log; exit 1; }
	mv $@.log $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The reference holds an x only where a six-entry slot array is read with a
# three-bit index at 6 or 7, which the slot counters never reach (the findings
# list u_snap.cur_word, cur_periods and cur_code), so an x may take any value.
# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the build folder's real place with its inputs one level below.
PART_EQ_DIR = $(realpath $(BUILD))/synth/dsb_part/eqcheck
PART_EQUIV_DONE := $(SYNTH_PART)/eqcheck.done
PART_LIBS   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

$(SYNTH_PART)/eqcheck.done: $(SYNTH_PART)/inputs.sha $(SYNTH_PART)/dsb_part.v
	rm -rf $(PART_EQ_DIR) $@
	mkdir -p $(PART_EQ_DIR)/inputs
	$(GATESYN) ref --top dsb_part $(addprefix --lib ,$(PART_LIBS)) \
	  --findings $(PART_EQ_DIR)/inputs/findings.txt -o $(PART_EQ_DIR)/inputs/reference.v \
	  $(COMMON_RTL) $(PART_RTL) > $(PART_EQ_DIR)/reference.log 2>&1
	cp -r $(SYNTH_PART)/dsb_part.v $(SYNTH_PART)/stages $(PART_EQ_DIR)/inputs/
	cp $(PART_LIBS) $(PART_EQ_DIR)/inputs/
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/dsb_part.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'dsb_part'"; \
	  echo "verilog_design2_top: 'dsb_part'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(PART_LIBS),'inputs/$(notdir $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	} > $(PART_EQ_DIR)/job.yaml
	cd $(PART_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 $(PART_EQ_DIR)/eqcheck.log; exit 1; }
	tail -3 $(PART_EQ_DIR)/eqcheck.log
	touch $@
