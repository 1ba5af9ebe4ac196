# =============================================================================
# measure.mk : scan shift, power ratio and flat timing checks
# =============================================================================

# Included by the main Makefile after flow.mk and top.mk, whose kit paths,
# build folders and partition views it uses. Each check prints its figures,
# fails on a missed target, and fails when it cannot run.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

MEASURE_DIR     ?= $(BUILD)/measure
MEASURE_THREADS ?= 3
MEASURE_CORES   ?= 12-14
MEASURE_RUN     := taskset -c $(MEASURE_CORES)
PYTHON          ?= python3
VERILATOR       ?= verilator
OPENROAD        ?= openroad

# The levels' layouts are copied here when their content changes, and never
# named as prerequisites: the flow's own rules would then rerun its stages.
MEASURE_INPUTS  := $(MEASURE_DIR)/inputs
PART_FINAL_V    := $(MEASURE_INPUTS)/dsb_part.v
TOP_LAYOUT_DEF  := $(MEASURE_INPUTS)/dsb_top.def
MEASURE_PART_LEF := $(MEASURE_INPUTS)/dsb_part.lef
TOP_LAYOUT_FROM ?= $(firstword $(wildcard $(SIGNED_TOP_DIR)/final.def $(SIGNED_TOP_DIR)/7_route.def $(SIGNED_TOP_DIR)/4_place.def))

# Parasitics from the last full sign-off run of each level
PART_SPEF_DIR   ?= $(BUILD)/signoff/dsb_part/parasitics
TOP_SPEF_DIR    ?= $(BUILD)/signoff/dsb_top/parasitics

# Targets
SCAN_PERIOD_NS  ?= 40
SCAN_EXPECT     ?=
POWER_IDLE_PCT  ?= 15
POWER_ONE_PCT   ?= 40
POWER_CORNER    ?= typ
POWER_ANNOTATED ?= 95
# Release 1.3's bound on full load: 5% under release 1.2's 87.73 mW
POWER_FULL_MW   ?= 83.0
SKEW_LIMIT_NS   ?= 0.7

MEASURE_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MEASURE_MEMORIES := $(MEASURE_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(MEASURE_KIT)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                    $(MEASURE_KIT)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# The kit's cell models are built on primitives that Verilator does not read,
# so the cells come from the Liberty view, and the clock gate, which that
# view gives only as a state table, from a model of our own.
MEASURE_CELLS   := $(MEASURE_DIR)/cells.v tests/probes/scan_cells.sv

MEASURE_VERILATOR = $(MEASURE_RUN) $(VERILATOR) --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j $(MEASURE_THREADS)

.PHONY: check-scan check-scan-part check-scan-top check-power check-flat-timing measure-force

measure-force:

# $(call snapshot,COPY,SOURCE)
define snapshot
$(1): measure-force
	@test -f "$(2)" || { echo "measure: $(1) has no source yet"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || cp $(2) $$@

endef

$(eval $(call snapshot,$(PART_FINAL_V),$(PART_DIR)/final.v))
$(eval $(call snapshot,$(MEASURE_PART_LEF),$(PART_DIR)/views/dsb_part.lef))
$(eval $(call snapshot,$(TOP_LAYOUT_DEF),$(TOP_LAYOUT_FROM)))

$(MEASURE_DIR)/cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

# -----------------------------------------------------------------------------
# Top netlist from the layout
# -----------------------------------------------------------------------------

$(MEASURE_DIR)/dsb_top.v $(MEASURE_DIR)/dsb_top_sim.v &: $(TOP_LAYOUT_DEF) $(MEASURE_PART_LEF) scripts/measure_scan.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$(TOP_LAYOUT_DEF) PART_LEF=$(MEASURE_PART_LEF) \
	  NETLIST_OUT=$(MEASURE_DIR)/dsb_top.v SIMULATION_NETLIST_OUT=$(MEASURE_DIR)/dsb_top_sim.v \
	  $(MEASURE_RUN) $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) scripts/measure_scan.tcl \
	  > $(MEASURE_DIR)/dsb_top_netlist.log 2>&1 || { tail -20 $(MEASURE_DIR)/dsb_top_netlist.log; exit 1; }

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# $(call scan_shift,LEVEL,TOP MODULE,CHAINS,NETLISTS)
define scan_shift
$(MEASURE_DIR)/scan_$(1)/scan.bin: $(MEASURE_CELLS) $(4) tests/probes/scan_shift.sv
	rm -rf $(MEASURE_DIR)/scan_$(1)/obj
	mkdir -p $(MEASURE_DIR)/scan_$(1)
	$(MEASURE_VERILATOR) --binary --top-module scan_shift -DSCAN_DUT=$(2) -GCHAINS=$(3) \
	  -GPERIOD_NS=$(SCAN_PERIOD_NS) --Mdir $(MEASURE_DIR)/scan_$(1)/obj -o ../scan.bin \
	  $(MEASURE_CELLS) $(MEASURE_MEMORIES) $(4) tests/probes/scan_shift.sv \
	  > $(MEASURE_DIR)/scan_$(1)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(MEASURE_DIR)/scan_$(1)/build.log; exit 1; }

check-scan-$(1): $(MEASURE_DIR)/scan_$(1)/scan.bin measure-force
	cycles=$$$$($(PYTHON) scripts/measure_scan.py lengths --top $(2) $(addprefix --netlist ,$(4))) \
	  || { echo "$$$$cycles"; exit 1; }; \
	$(MEASURE_RUN) $(MEASURE_DIR)/scan_$(1)/scan.bin +verilator+rand+reset+2 +cycles=$$$$((cycles + 300)) \
	  > $(MEASURE_DIR)/scan_$(1)/run.log 2>&1 \
	  || { tail -5 $(MEASURE_DIR)/scan_$(1)/run.log; echo "scan: $(1) run failed"; exit 1; }
	$(PYTHON) scripts/measure_scan.py check --top $(2) $(addprefix --netlist ,$(4)) \
	  --log $(MEASURE_DIR)/scan_$(1)/run.log $(addprefix --expect ,$(SCAN_EXPECT)) \
	  > $(MEASURE_DIR)/scan_$(1)/result.txt; status=$$$$?; cat $(MEASURE_DIR)/scan_$(1)/result.txt; exit $$$$status
endef

$(eval $(call scan_shift,part,dsb_part,4,$(PART_FINAL_V)))
$(eval $(call scan_shift,top,dsb_top,16,$(MEASURE_DIR)/dsb_top_sim.v $(PART_FINAL_V)))

check-scan: check-scan-part check-scan-top

# -----------------------------------------------------------------------------
# Power ratios
# -----------------------------------------------------------------------------

# The whole block is measured flat: the top's routed netlist with the
# partition's routed netlist under each of its four instances, in one bench
# run per workload. The idle and one-partition runs record from their first
# chip beat to their end. Full load records the stretch in which all 24
# slots run, as the window probe reads it from the slot state registers,
# and fails where there is none.
POWER_DIR        ?= $(BUILD)/power_flat
POWER_INPUTS     := $(POWER_DIR)/inputs
POWER_CASES      := full_load one_partition idle
POWER_SCOPE      := TOP/dsb_tb/dut
POWER_INSTANCES  := u_part0 u_part1 u_part2 u_part3
POWER_BENCH      := rtl/common/dsb_pkg.sv tb/dsb_tb.sv tests/probes/power_window.sv
POWER_WINDOWED   := full_load
POWER_RUNNING    ?= 24
POWER_PART_V     := $(POWER_INPUTS)/dsb_part.v
POWER_TOP_V      := $(POWER_INPUTS)/dsb_top.v
POWER_PART_SPEF  := $(POWER_INPUTS)/dsb_part.spef
POWER_TOP_SPEF   := $(POWER_INPUTS)/dsb_top.spef

# The top's extraction from its last sign-off run, full or partial
POWER_SPEF_DIR   ?= $(BUILD)/signoff/dsb_top/parasitics

$(eval $(call snapshot,$(POWER_PART_V),$(PART_DIR)/final.v))
$(eval $(call snapshot,$(POWER_TOP_V),$(SIGNED_TOP_DIR)/final.v))
$(eval $(call snapshot,$(POWER_PART_SPEF),$(PART_SPEF_DIR)/typ_1p20V_25C.spef))
$(eval $(call snapshot,$(POWER_TOP_SPEF),$(POWER_SPEF_DIR)/typ_1p20V_25C.spef))

# Names that start with an underscore, as synthesis gives most nets, are
# traced only on request.
$(POWER_DIR)/bench.bin: $(MEASURE_CELLS) $(POWER_PART_V) $(POWER_TOP_V) $(POWER_BENCH) \
  scripts/measure_power.cpp scripts/measure_power.vlt
	rm -rf $(POWER_DIR)/obj
	mkdir -p $(POWER_DIR)
	$(MEASURE_VERILATOR) --cc --exe --build --trace --trace-underscore --top-module dsb_tb \
	  --Mdir $(POWER_DIR)/obj -o ../bench.bin scripts/measure_power.vlt scripts/measure_power.cpp \
	  $(MEASURE_CELLS) $(MEASURE_MEMORIES) $(POWER_PART_V) $(POWER_TOP_V) $(POWER_BENCH) \
	  > $(POWER_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(POWER_DIR)/build.log; exit 1; }

$(POWER_DIR)/%.vcd: $(POWER_DIR)/bench.bin
	$(MEASURE_RUN) $(POWER_DIR)/bench.bin +case=$* +period_ns=8.695 +vcd=$@.part \
	  $(if $(filter $*,$(POWER_WINDOWED)),+window_slots=$(POWER_RUNNING)) \
	  > $(POWER_DIR)/$*.log 2>&1; status=$$?; grep -q '^BENCH PASS' $(POWER_DIR)/$*.log && [ $$status -eq 0 ] \
	  || { tail -5 $(POWER_DIR)/$*.log; echo "power: bench run of $* failed"; exit 1; }
	mv $@.part $@

$(POWER_DIR)/%.power.rpt: $(POWER_DIR)/%.vcd scripts/measure_power.tcl $(POWER_TOP_SPEF) $(POWER_PART_SPEF)
	TOP_NETLIST=$(POWER_TOP_V) PART_NETLIST=$(POWER_PART_V) ACTIVITY=$< SCOPE=$(POWER_SCOPE) \
	  TOP_SPEF=$(POWER_TOP_SPEF) PART_SPEF=$(POWER_PART_SPEF) PART_INSTANCES="$(POWER_INSTANCES)" \
	  CORNER=$(POWER_CORNER) SDC=constraints/dsb_top.func.sdc \
	  $(MEASURE_RUN) $(OPENROAD) -exit -no_init -threads $(MEASURE_THREADS) scripts/measure_power.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

check-power: $(foreach name,$(POWER_CASES),$(POWER_DIR)/$(name).power.rpt)
	$(PYTHON) scripts/measure_power.py --reference full_load \
	  $(foreach name,$(POWER_CASES),--report $(name)=$(POWER_DIR)/$(name).power.rpt) \
	  $(foreach name,$(POWER_CASES),--run $(name)=$(POWER_DIR)/$(name).log) \
	  $(foreach name,$(POWER_WINDOWED),--window $(name)=$(POWER_RUNNING)) \
	  --limit idle=$(POWER_IDLE_PCT) --limit one_partition=$(POWER_ONE_PCT) --annotated $(POWER_ANNOTATED) \
	  --most full_load=$(POWER_FULL_MW) \
	  > $(POWER_DIR)/result.txt; status=$$?; cat $(POWER_DIR)/result.txt; exit $$status

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# Every mode at the slow and fast corners, one corner a session. The top's
# netlist links the partition's final netlist under each instance, and each
# level reads its own extraction. Until the top is routed and extracted,
# the partition is timed alone and the check fails.
FLAT_DIR     := $(MEASURE_DIR)/flat
FLAT_MODES   := func shift capture
FLAT_CORNERS := slow fast
FLAT_TOP     := $(if $(and $(wildcard $(SIGNED_TOP_DIR)/7_route.def),$(TOP_SPEF_DIR)),top,part)

# The top's netlist is the one that its extraction was made from, where
# sign-off wrote it, and else the one written here from the same layout.
FLAT_TOP_NETLIST := $(firstword $(wildcard $(TOP_SPEF_DIR)/../layout/final.v) $(MEASURE_DIR)/dsb_top.v)

# Sign-off rewrites its folder on each run, so the netlist and extraction
# are copied together before any session reads them.
$(FLAT_DIR)/top/final.v: $(FLAT_TOP_NETLIST) $(wildcard $(TOP_SPEF_DIR)/*.spef)
	mkdir -p $(@D)
	cp $(TOP_SPEF_DIR)/slow_1p08V_125C.spef $(TOP_SPEF_DIR)/fast_1p32V_m40C.spef $(@D)/
	cp $(FLAT_TOP_NETLIST) $@

# Liberty views that tell which cells are registers and memories, for the
# count of clock pins that the netlists should give
FLAT_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

ifeq ($(FLAT_TOP),top)
FLAT_SETTINGS = DESIGN=dsb_top NETLISTS="$(abspath $(FLAT_DIR)/top/final.v $(PART_FINAL_V))" \
  SPEF_DIR=$(abspath $(FLAT_DIR)/top) PART_SPEF_DIR=$(abspath $(PART_SPEF_DIR)) \
  PART_INSTANCES="u_part0 u_part1 u_part2 u_part3" SDC=$(abspath constraints/dsb_top.$(1).sdc)
FLAT_INPUTS   = $(FLAT_DIR)/top/final.v $(PART_FINAL_V)
FLAT_COUNT    = --top-netlist $(FLAT_DIR)/top/final.v --part-netlist $(PART_FINAL_V)
else
FLAT_SETTINGS = DESIGN=dsb_part NETLISTS="$(abspath $(PART_FINAL_V))" \
  SPEF_DIR=$(abspath $(PART_SPEF_DIR)) PART_SPEF_DIR= PART_INSTANCES= \
  SDC=$(abspath constraints/dsb_part.$(1).sdc)
FLAT_INPUTS   = $(PART_FINAL_V)
FLAT_COUNT    = --part-netlist $(PART_FINAL_V)
endif

$(FLAT_DIR)/%.log: $(FLAT_INPUTS) scripts/measure_flat_timing.tcl measure-force
	mkdir -p $(@D)
	$(call FLAT_SETTINGS,$(firstword $(subst ., ,$*))) MODE=$(firstword $(subst ., ,$*)) \
	  CORNER=$(lastword $(subst ., ,$*)) \
	  $(MEASURE_RUN) sta -no_init -exit -threads $(MEASURE_THREADS) scripts/measure_flat_timing.tcl \
	  > $@ 2>&1; grep -q '^flat_clock_skew' $@ || { tail -20 $@; echo "flat timing: $* did not finish"; exit 1; }

check-flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode).$(corner).log))
	$(PYTHON) scripts/measure_flat_timing.py --level $(FLAT_TOP) --skew-limit $(SKEW_LIMIT_NS) \
	  $(FLAT_COUNT) $(addprefix --liberty ,$(FLAT_LIBERTY)) $^ \
	  > $(FLAT_DIR)/result.txt; status=$$?; cat $(FLAT_DIR)/result.txt; exit $$status

# -----------------------------------------------------------------------------
# Hand-off views against flat timing
# -----------------------------------------------------------------------------

# Each corner's clock insertion delay, west setup arc and east output arc of
# the top's timing view, beside the same figures from flat timing on
# sign-off's extraction of that corner, without port drivers or uncertainty
# as the views are written. A figure that can't be read fails the step.
VIEW_ARCS_DIR := $(MEASURE_DIR)/view_arcs
VIEW_ARC_CORNERS := slow typ fast

$(VIEW_ARCS_DIR)/top/final.v: $(FLAT_TOP_NETLIST) $(wildcard $(TOP_SPEF_DIR)/*.spef)
	mkdir -p $(@D)
	cp $(TOP_SPEF_DIR)/slow_1p08V_125C.spef $(TOP_SPEF_DIR)/typ_1p20V_25C.spef $(TOP_SPEF_DIR)/fast_1p32V_m40C.spef $(@D)/
	cp $(FLAT_TOP_NETLIST) $@

$(VIEW_ARCS_DIR)/flat.%.log: $(VIEW_ARCS_DIR)/top/final.v $(PART_FINAL_V) scripts/measure_view_arcs.tcl measure-force
	CORNER=$* NETLISTS="$(abspath $(VIEW_ARCS_DIR)/top/final.v $(PART_FINAL_V))" \
	  SPEF_DIR=$(abspath $(VIEW_ARCS_DIR)/top) PART_SPEF_DIR=$(abspath $(PART_SPEF_DIR)) \
	  SDC=$(abspath constraints/dsb_top.func.sdc) \
	  $(MEASURE_RUN) sta -no_init -exit -threads $(MEASURE_THREADS) scripts/measure_view_arcs.tcl > $@ 2>&1; \
	  test $$(grep -c '^arc $* ' $@) -eq 4 || { tail -20 $@; echo "view arcs: flat timing at $* did not finish"; exit 1; }

.PHONY: measure-view-arcs

measure-view-arcs: $(SIGNED_TOP_VIEWS) $(foreach corner,$(VIEW_ARC_CORNERS),$(VIEW_ARCS_DIR)/flat.$(corner).log)
	@for corner in $(VIEW_ARC_CORNERS); do \
	  $(PYTHON) scripts/view_arcs.py --label $$corner $(SIGNED_TOP_DIR)/views/dsb_top_$$corner.lib || exit 1; \
	  grep -h '^arc ' $(VIEW_ARCS_DIR)/flat.$$corner.log; \
	done > $(VIEW_ARCS_DIR)/result.txt; status=$$?; cat $(VIEW_ARCS_DIR)/result.txt; exit $$status

# -----------------------------------------------------------------------------
# Reset and scan-enable trees
# -----------------------------------------------------------------------------

# Depth and largest slew of the top's two port trees, on the same flat
# netlists and extractions as the flat timing, at the slow corner.
TREES_DIR := $(MEASURE_DIR)/trees

.PHONY: measure-trees

measure-trees: $(FLAT_INPUTS) scripts/measure_trees.tcl
	mkdir -p $(TREES_DIR)
	$(call FLAT_SETTINGS,func) MODE=func CORNER=slow \
	  $(MEASURE_RUN) sta -no_init -exit -threads $(MEASURE_THREADS) scripts/measure_trees.tcl \
	  > $(TREES_DIR)/slow.log 2>&1; status=$$?; grep '^tree ' $(TREES_DIR)/slow.log; \
	  [ $$status -eq 0 ] && [ $$(grep -c '^tree ' $(TREES_DIR)/slow.log) -eq 2 ] \
	  || { tail -5 $(TREES_DIR)/slow.log; echo "trees: the measurement did not finish"; exit 1; }

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------

.PHONY: count-cells

# Release 1.3's bound: 4% under release 1.2's 145,319 placed cells
CELL_LIMIT ?= 139500

count-cells: $(SYNTH_PART)/dsb_part.v $(SYNTH_TOP)/dsb_top.v
	$(PYTHON) scripts/count_cells.py --instances dsb_part 4 \
	  --level dsb_part $(SYNTH_PART)/dsb_part.v $(PART_DIR)/final.def 17000 \
	  --level dsb_top $(SYNTH_TOP)/dsb_top.v $(SIGNED_TOP_DIR)/final.def 13000 --limit $(CELL_LIMIT)

# -----------------------------------------------------------------------------
# Reset and scan-enable trees at each level
# -----------------------------------------------------------------------------

# Each tree's worst slew at the slow corner, on the routed layout extracted
# with sign-off's rules, within twice release 1.1's on the same tree
# (partition 0.168 and 0.210 ns, top 0.224 and 0.295 ns, measured by this
# script on release 1.1's layouts as make release-1.2 rebuilds them).
TREE_LIMITS_PART := reset 0.336 scan_en 0.420
TREE_LIMITS_TOP  := reset 0.448 scan_en 0.590

.PHONY: measure-tree-slews

measure-tree-slews: $(PART_DIR)/final.def $(TOP_DIR)/final.def scripts/measure_tree_slews.tcl
	@status=0; \
	LEVEL=part TREE_DB=$(PART_DIR)/final.odb TREE_LIMITS="$(TREE_LIMITS_PART)" CORNER=slow \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/measure_tree_slews.tcl > $(PART_DIR)/tree_slews.log 2>&1 || status=1; \
	LEVEL=top TREE_DB=$(TOP_DIR)/7_route.odb TREE_LIMITS="$(TREE_LIMITS_TOP)" CORNER=slow \
	  $(LAYPNR) -threads $(THREADS) -exit scripts/measure_tree_slews.tcl > $(TOP_DIR)/tree_slews.log 2>&1 || status=1; \
	grep -h '^tree ' $(PART_DIR)/tree_slews.log $(TOP_DIR)/tree_slews.log; \
	[ $$(grep -ch '^tree .*PASS' $(PART_DIR)/tree_slews.log $(TOP_DIR)/tree_slews.log | paste -sd+ | bc) -eq 4 ] || status=1; \
	if [ $$status -eq 0 ]; then echo "TREES PASS"; else tail -n 3 $(PART_DIR)/tree_slews.log $(TOP_DIR)/tree_slews.log; echo "TREES FAIL"; exit 1; fi
