# =============================================================================
# breakdown.mk : cells and power of each level by class and unit
# =============================================================================

# Included by the main Makefile after measure.mk and releases.mk, whose bench,
# cell models, snapshots and release folders it uses. The stage databases
# are read where they lie and never named as prerequisites, so that the
# flow's own rules do not run again from here.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

BREAKDOWN_NAME      ?= current
BREAKDOWN_DIR       ?= $(BUILD)/breakdown/$(BREAKDOWN_NAME)
BREAKDOWN_PART      ?= $(PART_DIR)
BREAKDOWN_TOP       ?= $(SIGNED_TOP_DIR)
BREAKDOWN_START     ?= $(RELEASE_1_1_TOP)
BREAKDOWN_SOURCE    ?= $(CURDIR)
BREAKDOWN_PART_SPEF ?= $(PART_SPEF_DIR)/typ_1p20V_25C.spef
BREAKDOWN_TOP_SPEF  ?= $(POWER_SPEF_DIR)/typ_1p20V_25C.spef
BREAKDOWN_CORES     ?= $(MEASURE_CORES)
BREAKDOWN_THREADS   ?= $(MEASURE_THREADS)
BREAKDOWN_RUN        = taskset -c $(BREAKDOWN_CORES)

# Stage databases in flow order, NAME=DATABASE, the last one the final
# layout. An ECO'd top starts from the routed top that it patched.
BREAKDOWN_PART_STAGES ?= floorplan=$(BREAKDOWN_PART)/1_floorplan.odb scan=$(BREAKDOWN_PART)/2_scan.odb \
  grid=$(BREAKDOWN_PART)/3_grid.odb place=$(BREAKDOWN_PART)/4_place.odb cts=$(BREAKDOWN_PART)/5_cts.odb \
  grt=$(BREAKDOWN_PART)/6_grt.odb route=$(BREAKDOWN_PART)/final.odb

breakdown_top_flow = floorplan=$(1)/1_floorplan.odb scan=$(1)/2_scan.odb grid=$(1)/3_grid.odb \
  place=$(1)/4_place.odb cts=$(1)/5_cts.odb groute=$(1)/6_groute.odb route=$(1)/7_route.odb

ifneq ($(wildcard $(BREAKDOWN_TOP)/8_patch.odb),)
BREAKDOWN_TOP_STAGES ?= $(call breakdown_top_flow,$(BREAKDOWN_START)) \
  eco_patch=$(BREAKDOWN_TOP)/8_patch.odb eco_route=$(BREAKDOWN_TOP)/8_route.odb \
  eco_repair=$(BREAKDOWN_TOP)/9_repair.odb eco_reroute=$(BREAKDOWN_TOP)/9_route.odb \
  eco_close=$(BREAKDOWN_TOP)/7_route.odb
else
BREAKDOWN_TOP_STAGES ?= $(call breakdown_top_flow,$(BREAKDOWN_TOP))
endif

# Placement repairs only limits, so its rebuffered nets count as such.
BREAKDOWN_DESIGN_ONLY ?= place
BREAKDOWN_PART_ROOTS  ?= --clock clk --reset rst_n --scan-enable scan_en
BREAKDOWN_TOP_ROOTS   ?= --clock clk --reset rst_n --reset rst_n_tree --scan-enable scan_en

.PHONY: breakdown breakdown-cells breakdown-power breakdown-gated breakdown-1.2 breakdown-force

breakdown-force:

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

stage_name = $(firstword $(subst =, ,$(1)))
stage_file = $(lastword $(subst =, ,$(1)))

# A dump is written again on every call, and replaces the last one only
# where it differs, so that the steps after it run only on a change.
# $(call breakdown_dump,LEVEL,NAME=DATABASE,CONNECTIONS)
define breakdown_dump
$(BREAKDOWN_DIR)/dumps/$(1)_$(call stage_name,$(2)).txt: breakdown-force scripts/breakdown_cells.tcl
	@test -f $(call stage_file,$(2)) || { echo "breakdown: no stage database $(call stage_file,$(2))"; exit 1; }
	@mkdir -p $$(@D)
	@LAYOUT=$(call stage_file,$(2)) DUMP=$$@.new CONNECTIONS=$(3) $(BREAKDOWN_RUN) $(LAYPNR) -exit -no_init \
	  -threads $(BREAKDOWN_THREADS) -log $$@.log scripts/breakdown_cells.tcl > /dev/null || { tail -5 $$@.log; exit 1; }
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

endef

breakdown_dumps = $(foreach stage,$(2),$(BREAKDOWN_DIR)/dumps/$(1)_$(call stage_name,$(stage)).txt)

$(foreach stage,$(filter-out $(lastword $(BREAKDOWN_PART_STAGES)),$(BREAKDOWN_PART_STAGES)),\
  $(eval $(call breakdown_dump,part,$(stage),0)))
$(eval $(call breakdown_dump,part,$(lastword $(BREAKDOWN_PART_STAGES)),1))
$(foreach stage,$(filter-out $(lastword $(BREAKDOWN_TOP_STAGES)),$(BREAKDOWN_TOP_STAGES)),\
  $(eval $(call breakdown_dump,top,$(stage),0)))
$(eval $(call breakdown_dump,top,$(lastword $(BREAKDOWN_TOP_STAGES)),1))

# $(call breakdown_cells,LEVEL,DESIGN,STAGES,ROOTS)
define breakdown_cells
$(BREAKDOWN_DIR)/cells_$(1).txt: $(call breakdown_dumps,$(1),$(3)) scripts/breakdown_cells.py
	$(PYTHON) scripts/breakdown_cells.py --level $(2) \
	  $(foreach stage,$(3),--stage $(call stage_name,$(stage))=$(BREAKDOWN_DIR)/dumps/$(1)_$(call stage_name,$(stage)).txt) \
	  $(addprefix --design-only ,$(BREAKDOWN_DESIGN_ONLY)) $(4) --out $(BREAKDOWN_DIR)/cells_$(1)

endef

$(eval $(call breakdown_cells,part,dsb_part,$(BREAKDOWN_PART_STAGES),$(BREAKDOWN_PART_ROOTS)))
$(eval $(call breakdown_cells,top,dsb_top,$(BREAKDOWN_TOP_STAGES),$(BREAKDOWN_TOP_ROOTS)))

breakdown-cells: $(BREAKDOWN_DIR)/cells_part.txt $(BREAKDOWN_DIR)/cells_top.txt

# -----------------------------------------------------------------------------
# Power at full load
# -----------------------------------------------------------------------------

# The project's flat power run (measure.mk) on the levels named above: the
# same bench, recorder, cell models and full-load interval, read into one
# report of every leaf cell. The bench runs from the source tree, whose
# cases it reads.
BREAKDOWN_POWER  := $(BREAKDOWN_DIR)/power
BREAKDOWN_INPUTS := $(BREAKDOWN_DIR)/inputs
BREAKDOWN_BENCH  := $(addprefix $(BREAKDOWN_SOURCE)/,rtl/common/dsb_pkg.sv tb/dsb_tb.sv tests/probes/power_window.sv)
BREAKDOWN_MODELS := $(BREAKDOWN_DIR)/cells.v $(BREAKDOWN_SOURCE)/tests/probes/scan_cells.sv
BREAKDOWN_RECORDER := $(addprefix $(BREAKDOWN_SOURCE)/scripts/,measure_power.vlt measure_power.cpp)

# The options of the project's power bench, on this make's cores
BREAKDOWN_VERILATOR = $(BREAKDOWN_RUN) $(VERILATOR) --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j $(BREAKDOWN_THREADS)

$(eval $(call snapshot,$(BREAKDOWN_INPUTS)/dsb_part.v,$(BREAKDOWN_PART)/final.v))
$(eval $(call snapshot,$(BREAKDOWN_INPUTS)/dsb_top.v,$(BREAKDOWN_TOP)/final.v))
$(eval $(call snapshot,$(BREAKDOWN_INPUTS)/dsb_part.spef,$(BREAKDOWN_PART_SPEF)))
$(eval $(call snapshot,$(BREAKDOWN_INPUTS)/dsb_top.spef,$(BREAKDOWN_TOP_SPEF)))

$(BREAKDOWN_DIR)/cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

$(BREAKDOWN_POWER)/bench.bin: $(BREAKDOWN_MODELS) $(BREAKDOWN_INPUTS)/dsb_part.v $(BREAKDOWN_INPUTS)/dsb_top.v \
  $(BREAKDOWN_BENCH) $(BREAKDOWN_RECORDER)
	rm -rf $(@D)/obj
	mkdir -p $(@D)
	$(BREAKDOWN_VERILATOR) --cc --exe --build --trace --trace-underscore --top-module dsb_tb \
	  --Mdir $(@D)/obj -o ../bench.bin $(BREAKDOWN_RECORDER) $(BREAKDOWN_MODELS) $(MEASURE_MEMORIES) \
	  $(BREAKDOWN_INPUTS)/dsb_part.v $(BREAKDOWN_INPUTS)/dsb_top.v $(BREAKDOWN_BENCH) \
	  > $(@D)/build.log 2>&1 || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

$(BREAKDOWN_POWER)/full_load.vcd: $(BREAKDOWN_POWER)/bench.bin
	cd $(BREAKDOWN_SOURCE) && $(BREAKDOWN_RUN) $(abspath $<) +case=full_load +period_ns=8.695 \
	  +vcd=$(abspath $@).part +window_slots=$(POWER_RUNNING) > $(abspath $(@D))/full_load.log 2>&1; \
	  status=$$?; grep -q '^BENCH PASS' $(abspath $(@D))/full_load.log && [ $$status -eq 0 ] \
	  || { tail -5 $(@D)/full_load.log; echo "breakdown: bench run of full_load failed"; exit 1; }
	mv $@.part $@

$(BREAKDOWN_POWER)/full_load.power.rpt: $(BREAKDOWN_POWER)/full_load.vcd scripts/breakdown_power.tcl \
  $(BREAKDOWN_INPUTS)/dsb_top.spef $(BREAKDOWN_INPUTS)/dsb_part.spef
	TOP_NETLIST=$(BREAKDOWN_INPUTS)/dsb_top.v PART_NETLIST=$(BREAKDOWN_INPUTS)/dsb_part.v ACTIVITY=$< \
	  SCOPE=$(POWER_SCOPE) TOP_SPEF=$(BREAKDOWN_INPUTS)/dsb_top.spef PART_SPEF=$(BREAKDOWN_INPUTS)/dsb_part.spef \
	  PART_INSTANCES="$(POWER_INSTANCES)" CORNER=$(POWER_CORNER) SDC=$(BREAKDOWN_SOURCE)/constraints/dsb_top.func.sdc \
	  INSTANCE_REPORT=$(@D)/full_load.instances.rpt \
	  $(BREAKDOWN_RUN) $(OPENROAD) -exit -no_init -threads $(BREAKDOWN_THREADS) scripts/breakdown_power.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

$(BREAKDOWN_DIR)/power.txt: $(BREAKDOWN_POWER)/full_load.power.rpt $(BREAKDOWN_DIR)/cells_part.txt \
  $(BREAKDOWN_DIR)/cells_top.txt scripts/breakdown_power.py
	$(PYTHON) scripts/breakdown_power.py --report $< --instances $(BREAKDOWN_POWER)/full_load.instances.rpt \
	  --run $(BREAKDOWN_POWER)/full_load.log --top $(BREAKDOWN_DIR)/cells_top_instances.txt \
	  --part $(BREAKDOWN_DIR)/cells_part_instances.txt $(addprefix --partition ,$(POWER_INSTANCES)) \
	  --annotated $(POWER_ANNOTATED) --out $(BREAKDOWN_DIR)/power

breakdown-power: $(BREAKDOWN_DIR)/power.txt

# -----------------------------------------------------------------------------
# Gated flip-flops at full load
# -----------------------------------------------------------------------------

$(BREAKDOWN_DIR)/gated.txt: $(BREAKDOWN_POWER)/full_load.vcd $(BREAKDOWN_DIR)/cells_part.txt \
  $(BREAKDOWN_DIR)/cells_top.txt scripts/breakdown_gated.py
	$(PYTHON) scripts/breakdown_gated.py --activity $< --scope $(subst /,.,$(POWER_SCOPE)) \
	  --top $(BREAKDOWN_DIR)/dumps/top_$(call stage_name,$(lastword $(BREAKDOWN_TOP_STAGES))).txt \
	  --part $(BREAKDOWN_DIR)/dumps/part_$(call stage_name,$(lastword $(BREAKDOWN_PART_STAGES))).txt \
	  $(addprefix --partition ,$(POWER_INSTANCES)) --worst 20 --out $(BREAKDOWN_DIR)/gated

breakdown-gated: $(BREAKDOWN_DIR)/gated.txt

breakdown: breakdown-cells breakdown-power breakdown-gated

# -----------------------------------------------------------------------------
# Release 1.2
# -----------------------------------------------------------------------------

# Release 1.2's rebuilt layouts, with parasitics from the sign-off
# command's extraction alone, run in the rebuilt tree. The rebuild itself
# is release-1.2's, which takes hours, and is not started from here.
BREAKDOWN_1_2         := $(BUILD)/breakdown/release-1.2
BREAKDOWN_1_2_BUILD   := $(RELEASE_1_2_TREE)/build
BREAKDOWN_1_2_SIGNOFF := $(BREAKDOWN_1_2)/signoff

$(BREAKDOWN_1_2_SIGNOFF)/%/parasitics/typ_1p20V_25C.spef:
	@test -f $(RELEASE_1_2_DIR)/built || { echo "breakdown: release 1.2 is not rebuilt (make release-1.2)"; exit 1; }
	mkdir -p $(BREAKDOWN_1_2_SIGNOFF)
	cd $(RELEASE_1_2_TREE) && $(BREAKDOWN_RUN) signoff run signoff/$*.toml --only parasitics \
	  -j $(BREAKDOWN_THREADS) --out $(abspath $(BREAKDOWN_1_2_SIGNOFF))/$* \
	  > $(abspath $(BREAKDOWN_1_2_SIGNOFF))/$*.log 2>&1 || { tail -5 $(BREAKDOWN_1_2_SIGNOFF)/$*.log; exit 1; }
	test -f $@

breakdown-1.2: $(BREAKDOWN_1_2_SIGNOFF)/dsb_part/parasitics/typ_1p20V_25C.spef \
  $(BREAKDOWN_1_2_SIGNOFF)/dsb_top/parasitics/typ_1p20V_25C.spef
	$(MAKE) --no-print-directory breakdown BREAKDOWN_NAME=release-1.2 \
	  BREAKDOWN_PART=$(BREAKDOWN_1_2_BUILD)/dsb_part BREAKDOWN_TOP=$(BREAKDOWN_1_2_BUILD)/dsb_top_eco \
	  BREAKDOWN_START=$(BREAKDOWN_1_2_BUILD)/release-1.1/tree/build/dsb_top BREAKDOWN_SOURCE=$(abspath $(RELEASE_1_2_TREE)) \
	  BREAKDOWN_PART_SPEF=$(BREAKDOWN_1_2_SIGNOFF)/dsb_part/parasitics/typ_1p20V_25C.spef \
	  BREAKDOWN_TOP_SPEF=$(BREAKDOWN_1_2_SIGNOFF)/dsb_top/parasitics/typ_1p20V_25C.spef
