# =============================================================================
# eco.mk : the ECO of release 1.2 on release 1.1's routed top
# =============================================================================

# Release 1.2's ECO stages. They run at release 1.2's commit, whose Makefile
# includes them and which make release-1.2 builds. The current layouts are
# made from the RTL and do not need them, so the Makefile does not include
# this file; it needs flow.mk, top.mk and releases.mk.

.PHONY: eco-top eco-patch eco-route eco-repair views-eco

# -----------------------------------------------------------------------------
# ECO of the top
# -----------------------------------------------------------------------------

ECO_DIR      := $(BUILD)/dsb_top_eco
ECO_VIEWS    := $(foreach corner,slow typ fast,$(ECO_DIR)/views/dsb_top_$(corner).lib) $(ECO_DIR)/views/dsb_top.lef

ECO_THREADS  ?= $(TOP_THREADS)
ECO_CORES    ?= $(TOP_CORES)

# Margins of the repair on extracted wires: release 1.1's own worst slack
# in the same analysis (setup +0.764 ns, hold +0.120 ns), so that only
# paths that the patch made worse are repaired
export ECO_SETUP_MARGIN     ?= 0.78
export ECO_HOLD_MARGIN      ?= 0.12
export ECO_PATCH_UNCERTAINTY      ?= 0.85
export ECO_PATCH_HOLD_UNCERTAINTY ?= 0.25

# Closing rounds on the routed ECO: slew and capacitance margins (percent)
# for the nets that it drew, and the most rounds before the stage fails
export ECO_CLOSE_MARGIN ?= 20
export ECO_CLOSE_ROUNDS ?= 4

PYTHON ?= python3

ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(PART_VIEWS)/dsb_part_slow.lib

ECO_ENV = ECO_START=$(RELEASE_1_1_TOP)/7_route.odb ECO_DIR=$(ECO_DIR) ECO_PATCH=$(ECO_DIR)/patch.tcl \
          THREADS=$(ECO_THREADS) $(2) taskset -c $(ECO_CORES) $(LAYPNR) -threads $(ECO_THREADS) -exit \
          -log $(ECO_DIR)/logs/$(1).log
ECO_STAGE = $(call ECO_ENV,$(1),$(3)) flow/eco/$(2).tcl > /dev/null || { tail -30 $(ECO_DIR)/logs/$(1).log; exit 1; }

ECO_COMMON := $(TOP_COMMON) flow/eco/common.tcl

eco-patch:  $(ECO_DIR)/8_patch.odb
eco-route:  $(ECO_DIR)/8_route.odb
eco-repair: $(ECO_DIR)/9_repair.odb
eco-top:    $(ECO_DIR)/final.gds
views-eco:  $(ECO_VIEWS)

$(eval $(call content_stamp,$(ECO_DIR)/stamps/patch.sha,\
  $(SYNTH_TOP)/dsb_top.v $(RELEASE_1_1_FILES) $(PART_VIEW_LIBS) scripts/eco_patch.py flow/eco/patch.tcl $(ECO_COMMON),$(LAYPNR)))
$(eval $(call content_stamp,$(ECO_DIR)/stamps/route.sha,\
  $(ECO_DIR)/stamps/patch.sha flow/eco/route.tcl,))
$(eval $(call content_stamp,$(ECO_DIR)/stamps/repair.sha,\
  $(ECO_DIR)/stamps/route.sha flow/eco/repair.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_PATCH_UNCERTAINTY) $(ECO_PATCH_HOLD_UNCERTAINTY)))
$(eval $(call content_stamp,$(ECO_DIR)/stamps/close.sha,\
  $(ECO_DIR)/stamps/repair.sha flow/eco/close.tcl flow/eco/start_antennas.tcl,$(ECO_CLOSE_MARGIN) $(ECO_CLOSE_ROUNDS)))
$(eval $(call content_stamp,$(ECO_DIR)/stamps/final.sha,\
  $(ECO_DIR)/stamps/close.sha flow/top/final.tcl $(wildcard $(PART_GDS)),))

# The patch: the new netlist's changed cones against release 1.1's layout
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/stamps/patch.sha
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(PYTHON) scripts/eco_patch.py --new $(SYNTH_TOP)/dsb_top.v \
	  --layout $(RELEASE_1_1_TOP)/final.v --def $(RELEASE_1_1_TOP)/final.def \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@.tmp --report $(ECO_DIR)/reports/patch.txt
	mv $@.tmp $@

$(ECO_DIR)/8_patch.odb: $(ECO_DIR)/patch.tcl
	$(call ECO_STAGE,patch,patch)

$(ECO_DIR)/8_route.odb: $(ECO_DIR)/stamps/route.sha $(ECO_DIR)/8_patch.odb
	$(call ECO_STAGE,route,route,ECO_ROUTE_FROM=8_patch ECO_ROUTE_TO=8_route)

$(ECO_DIR)/9_repair.odb: $(ECO_DIR)/stamps/repair.sha $(ECO_DIR)/8_route.odb
	$(call ECO_STAGE,repair,repair)

$(ECO_DIR)/9_route.odb: $(ECO_DIR)/9_repair.odb
	$(call ECO_STAGE,route_repair,route,ECO_ROUTE_FROM=9_repair ECO_ROUTE_TO=9_route)

# The start's own antenna violations, which the closing stage leaves alone
$(ECO_DIR)/reports/start_antennas.count: $(RELEASE_1_1_TOP)/7_route.odb flow/eco/start_antennas.tcl
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(call ECO_STAGE,start_antennas,start_antennas)

$(ECO_DIR)/7_route.odb: $(ECO_DIR)/stamps/close.sha $(ECO_DIR)/9_route.odb $(ECO_DIR)/reports/start_antennas.count
	$(call ECO_STAGE,close,close)

$(ECO_DIR)/7_route.def: $(ECO_DIR)/7_route.odb
	test -f $@

# Netlist, DEF and GDS as the top's flow writes them
$(ECO_DIR)/final.gds: $(ECO_DIR)/stamps/final.sha $(ECO_DIR)/7_route.odb
	TOP_DIR=$(ECO_DIR) THREADS=$(ECO_THREADS) taskset -c $(ECO_CORES) $(LAYPNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO_DIR)/logs/final.log flow/top/final.tcl > /dev/null || { tail -30 $(ECO_DIR)/logs/final.log; exit 1; }

$(ECO_DIR)/final.v $(ECO_DIR)/final.def: $(ECO_DIR)/final.gds
	test -f $@

# The abstract and one timing view a corner, each in a session of its own
$(eval $(call content_stamp,$(ECO_DIR)/stamps/views.sha,\
  $(ECO_DIR)/stamps/final.sha flow/top/views.tcl,))

$(ECO_DIR)/views/dsb_top_%.lib: $(ECO_DIR)/stamps/views.sha $(ECO_DIR)/7_route.odb
	TOP_DIR=$(ECO_DIR) CORNER=$* THREADS=$(ECO_THREADS) taskset -c $(ECO_CORES) $(LAYPNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO_DIR)/logs/views_$*.log flow/top/views.tcl > /dev/null \
	  || { tail -30 $(ECO_DIR)/logs/views_$*.log; exit 1; }

$(ECO_DIR)/views/dsb_top.lef: $(ECO_DIR)/views/dsb_top_slow.lib
	test -f $@

# -----------------------------------------------------------------------------
# Partition against release 1.1
# -----------------------------------------------------------------------------

# Sign-off's frozen check of the partition starts from release 1.1's routed
# partition, written as a database that sign-off's reader takes. The step
# fails if the database's cell count, or its count of signal and supply nets,
# differs from the DEF's headers.
RELEASE_1_1_PART_START := $(RELEASE_1_1_DIR)/part_start.odb
OPENROAD               ?= openroad

$(RELEASE_1_1_PART_START): $(RELEASE_1_1_PART)/final.def flow/eco/part_start.tcl
	START_DEF=$(RELEASE_1_1_PART)/final.def START_DB=$@.tmp \
	  $(OPENROAD) -exit -no_init flow/eco/part_start.tcl > $(RELEASE_1_1_DIR)/part_start.log 2>&1 \
	  || { tail -30 $(RELEASE_1_1_DIR)/part_start.log; exit 1; }
	cells=$$(sed -n 's/^COMPONENTS \([0-9]*\) ;$$/\1/p' $<); nets=$$(awk '/^(SPECIAL)?NETS [0-9]+ ;$$/ { n += $$2 } END { print n }' $<); \
	grep -qx "start database: $$cells cells, $$nets nets" $(RELEASE_1_1_DIR)/part_start.log \
	  || { echo "part_start: the database's counts differ from the DEF's ($$cells cells, $$nets nets)"; exit 1; }
	mv $@.tmp $@

# The partition's layout and views must equal release 1.1's byte for byte,
# and its GDS record for record apart from the dates that each write stamps
# into its headers. Sign-off's frozen check compares the layout; this one
# compares the views and the GDS as well.
PART_UNCHANGED_FILES := final.def views/dsb_part.lef \
                        $(foreach corner,slow typ fast,views/dsb_part_$(corner).lib)
PART_UNCHANGED_FROM  ?= $(RELEASE_1_1_PART)
PART_UNCHANGED_TO    ?= $(PART_DIR)

.PHONY: check-part-unchanged

check-part-unchanged: $(RELEASE_1_1_DIR)/built
	@status=0; \
	for file in $(PART_UNCHANGED_FILES); do \
	  if cmp -s $(PART_UNCHANGED_FROM)/$$file $(PART_UNCHANGED_TO)/$$file; then \
	    echo "same      $$file"; \
	  else \
	    echo "differs   $$file"; status=1; \
	  fi; \
	done; \
	echo "final.gds: $$($(PYTHON) scripts/compare_gds.py $(PART_UNCHANGED_FROM)/final.gds $(PART_UNCHANGED_TO)/final.gds)" \
	  || status=1; \
	$(PYTHON) scripts/compare_gds.py $(PART_UNCHANGED_FROM)/final.gds $(PART_UNCHANGED_TO)/final.gds > /dev/null || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS partition equals release 1.1's"; \
	else echo "FAIL partition differs from release 1.1's"; exit 1; fi

# -----------------------------------------------------------------------------
# Equivalence of the ECO
# -----------------------------------------------------------------------------

# Two proofs in a chain: the ECO'd top's netlist against the new RTL's
# netlist, with the scan enable low, the scan outputs turned into wires and
# registers free to be copied (the patch copies a clock gate); and the new
# RTL's netlist against the RTL (equiv-top). Then a check by random
# simulation that the registers whose next state differs from release
# 1.1's routed netlist, or that it lacks, are exactly the patch's.
ECO_EQ_DIR = $(realpath $(BUILD))/equiv_eco

# $(call eco_equiv,FOLDER,GOLDEN,REVISED)
define eco_equiv
	mkdir -p $(ECO_EQ_DIR)/$(1)/inputs
	$(PYTHON) scripts/strip_scan_outputs.py $(2) $(ECO_EQ_DIR)/$(1)/inputs/golden.v dsb_top
	$(PYTHON) scripts/strip_scan_outputs.py $(3) $(ECO_EQ_DIR)/$(1)/inputs/revised.v dsb_top
	cp $(TOP_EQ_DIR)/inputs/reference.v.boxes $(ECO_EQ_DIR)/$(1)/inputs/boxes.v
	cp $(TOP_LIBS) $(ECO_EQ_DIR)/$(1)/inputs/
	$(call equiv_job,golden.v,revised.v,echo "mode: settled"; echo "coarse_cells: true"; \
	  echo "constants: {scan_en: 0}";) > $(ECO_EQ_DIR)/$(1)/job.yaml
endef

.PHONY: equiv-eco

equiv-eco: $(SYNTH_TOP)/eqcheck.done $(ECO_DIR)/final.v $(RELEASE_1_1_TOP)/final.v
	test -n "$(ECO_EQ_DIR)"
	rm -rf $(ECO_EQ_DIR)
	@echo "link 1: the ECO'd netlist against the new RTL's netlist"
	$(call eco_equiv,layout,$(SYNTH_TOP)/dsb_top.v,$(ECO_DIR)/final.v)
	cd $(ECO_EQ_DIR)/layout && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 $(ECO_EQ_DIR)/layout/eqcheck.log; exit 1; }
	grep Verdict $(ECO_EQ_DIR)/layout/eqcheck.log
	@echo "link 2: the new RTL's netlist against the RTL"
	grep Verdict $(SYNTH_TOP)/eqcheck/eqcheck.log
	@echo "difference: the ECO'd netlist against release 1.1's"
	$(PYTHON) scripts/eco_difference.py --before $(RELEASE_1_1_TOP)/final.v --after $(ECO_DIR)/final.v \
	  --report $(ECO_DIR)/reports/patch.txt $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  > $(ECO_DIR)/reports/difference.txt; status=$$?; cat $(ECO_DIR)/reports/difference.txt; exit $$status

# -----------------------------------------------------------------------------
# New flip-flops on the scan chains
# -----------------------------------------------------------------------------

# Every flip-flop that the patch added lies on a chain of the ECO'd netlist.
# The same check then runs on a copy of the chains with one new flip-flop's
# record left out, and must fail there.
.PHONY: check-eco-chain

check-eco-chain: $(BUILD)/scan_chains/dsb_top.chains $(ECO_DIR)/patch.tcl
	$(PYTHON) scripts/check_eco_chain.py --chains $< --report $(ECO_DIR)/reports/patch.txt
	@bad=$(ECO_DIR)/reports/chains_one_left_out.txt; \
	flop=$$(sed -n '/^new registers:/,/^$$/p' $(ECO_DIR)/reports/patch.txt | grep -m1 -F '$$_' | tr -d ' '); \
	test -n "$$flop" || { echo "ECO CHAIN: the patch's report names no new flip-flop"; exit 1; }; \
	grep -v -F " $$flop " $< > $$bad; \
	if $(PYTHON) scripts/check_eco_chain.py --chains $$bad --report $(ECO_DIR)/reports/patch.txt > $$bad.log; then \
	  cat $$bad.log; echo "ECO CHAIN FAIL: the check passed with $$flop left out"; exit 1; \
	else \
	  grep FAIL $$bad.log; echo "ECO CHAIN: fails as it should with $$flop left out"; \
	fi

# -----------------------------------------------------------------------------
# The closing stage's stop on work left over
# -----------------------------------------------------------------------------

# The closing stage, given one round on a copy of the route after the
# repair, must stop with an error when that round leaves work (a route of
# changed nets, whose violations and antennas the next round would judge).
.PHONY: check-close-fails
CLOSE_TRIAL := $(ECO_DIR)/close_trial

check-close-fails: $(ECO_DIR)/9_route.odb $(ECO_DIR)/reports/start_antennas.count
	rm -rf $(CLOSE_TRIAL)
	mkdir -p $(CLOSE_TRIAL)/reports $(CLOSE_TRIAL)/logs
	cp $(ECO_DIR)/9_route.odb $(CLOSE_TRIAL)/
	cp $(ECO_DIR)/reports/start_wires.txt $(ECO_DIR)/reports/start_antennas.rpt \
	  $(ECO_DIR)/reports/start_antennas.count $(ECO_DIR)/reports/9_route_drc.rpt $(CLOSE_TRIAL)/reports/
	@if ECO_CLOSE_ROUNDS=1 ECO_DIR=$(CLOSE_TRIAL) THREADS=$(ECO_THREADS) taskset -c $(ECO_CORES) $(LAYPNR) \
	  -threads $(ECO_THREADS) -exit -log $(CLOSE_TRIAL)/logs/close.log flow/eco/close.tcl > /dev/null; then \
	  echo "CLOSE FAIL: one round that left work ended without an error"; exit 1; \
	fi; \
	grep -q "left after 1 rounds\|did not reach" $(CLOSE_TRIAL)/logs/close.log \
	  || { tail -5 $(CLOSE_TRIAL)/logs/close.log; echo "CLOSE FAIL: the stage stopped for another reason"; exit 1; }; \
	grep -h "^close: round" $(CLOSE_TRIAL)/logs/close.log; \
	echo "CLOSE: stops as it should when one round leaves work"
