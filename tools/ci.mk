# =============================================================================
# ci.mk : continuous-integration checks of both levels
# =============================================================================

CI_DIR := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-part ci-placed ci-eqcheck ci-early ci-checks

ci: ci-model ci-slots8 ci-function ci-part ci-placed ci-eqcheck equiv-top ci-early ci-checks
	@echo "CI PASS"

# -----------------------------------------------------------------------------
# Reference model and vectors
# -----------------------------------------------------------------------------

ci-model:
	python3 tests/gen_cases.py --check

# -----------------------------------------------------------------------------
# SLOTS = 8 build
# -----------------------------------------------------------------------------

.PHONY: ci-slots8

ci-slots8: slots8-vectors sim-slots8

# -----------------------------------------------------------------------------
# Bench and mutants
# -----------------------------------------------------------------------------

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) run signoff/dsb_top.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/signoff_top -j $(THREADS)
	$(SIGNOFF) run signoff/dsb_part.toml --only lock,design,bench --out $(CI_DIR)/signoff_part -j $(THREADS)

# -----------------------------------------------------------------------------
# Partition through global placement
# -----------------------------------------------------------------------------

ci-part: place-part check-part

# Every mode's constraints on the placed partition. A constraint that matches
# nothing is only a warning to the timer, so its messages fail the run here.
CI_MODES         := func capture shift
CI_UNMATCHED     := STA-0366|STA-0367|STA-0368|STA-0473
CI_PLACED_LOGS   := $(foreach mode,$(CI_MODES),$(CI_DIR)/placed_$(mode).log)

ci-placed: $(CI_PLACED_LOGS)

$(CI_DIR)/placed_%.log: $(PART_DIR)/4_place.def constraints/dsb_part.%.sdc scripts/check_placed.tcl
	@mkdir -p $(CI_DIR)
	CHECK_DB=$(PART_DIR)/4_place.odb CHECK_DIR=$(CI_DIR) CHECK_SDC=constraints/dsb_part.$*.sdc \
	  $(LAYPNR) -threads $(THREADS) -exit -log $@.tmp scripts/check_placed.tcl > /dev/null \
	  || { grep -E "^(FAIL|Error)" $@.tmp; exit 1; }
	@if grep -E "$(CI_UNMATCHED)" $@.tmp; then echo "FAIL  constraints that match nothing"; exit 1; fi
	@grep -E "CHECK (PASS|FAIL)" $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Equivalence of the placed partition with the RTL
# -----------------------------------------------------------------------------

# Two proofs in a chain: the synthesized netlist against the RTL (equiv-part)
# and the placed netlist against the synthesized one, register by register.
# The placed netlist carries the scan chains that the others lack, so the scan
# enable is held low and the scan outputs become plain wires in both netlists.
CI_EQ_DIR = $(realpath $(BUILD))/ci/eqcheck

ci-eqcheck: $(SYNTH_PART)/eqcheck.done $(CI_DIR)/eqcheck.done

$(CI_DIR)/eqcheck.done: $(PART_DIR)/4_place.def $(SYNTH_PART)/dsb_part.v scripts/strip_scan_outputs.py
	rm -rf $(CI_EQ_DIR) $@
	mkdir -p $(CI_EQ_DIR)/inputs
	CHECK_DB=$(PART_DIR)/4_place.odb CHECK_NETLIST=$(CI_EQ_DIR)/inputs/placed_scan.v \
	  $(LAYPNR) -threads $(THREADS) -exit -log $(CI_EQ_DIR)/write.log scripts/write_netlist.tcl > /dev/null
	python3 scripts/strip_scan_outputs.py $(CI_EQ_DIR)/inputs/placed_scan.v $(CI_EQ_DIR)/inputs/placed.v
	python3 scripts/strip_scan_outputs.py $(SYNTH_PART)/dsb_part.v $(CI_EQ_DIR)/inputs/synth.v
	cp $(PART_LIBS) $(CI_EQ_DIR)/inputs/
	{ echo "input_paths: ['inputs/synth.v', 'inputs/placed.v']"; \
	  echo "verilog_design1_top: 'dsb_part'"; \
	  echo "verilog_design2_top: 'dsb_part'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(PART_LIBS),'inputs/$(notdir $(lib))'))]"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	} > $(CI_EQ_DIR)/job.yaml
	cd $(CI_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 $(CI_EQ_DIR)/eqcheck.log; exit 1; }
	grep Verdict $(CI_EQ_DIR)/eqcheck.log
	touch $@

# -----------------------------------------------------------------------------
# Equivalence of the synthesized top with the RTL
# -----------------------------------------------------------------------------

# The partitions are boxes, proved at their own level. The reference holds an
# x only where a 24-entry slot array is read with a five-bit index past its
# end, which no global slot reaches, so an x may take any value.
TOP_EQ_DIR = $(realpath $(BUILD))/synth/dsb_top/eqcheck
TOP_LIBS   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv-top

equiv-top: $(SYNTH_TOP)/eqcheck.done

$(SYNTH_TOP)/eqcheck.done: $(SYNTH_TOP)/dsb_top.v
	rm -rf $(TOP_EQ_DIR) $@
	mkdir -p $(TOP_EQ_DIR)/inputs
	$(GATESYN) ref --top dsb_top $(addprefix --lib ,$(TOP_LIBS)) --blackbox dsb_part \
	  --findings $(TOP_EQ_DIR)/inputs/findings.txt -o $(TOP_EQ_DIR)/inputs/reference.v \
	  $(COMMON_RTL) $(PART_RTL) $(TOP_RTL) > $(TOP_EQ_DIR)/reference.log 2>&1
	cp -r $(SYNTH_TOP)/dsb_top.v $(SYNTH_TOP)/stages $(TOP_EQ_DIR)/inputs/
	cp $(TOP_LIBS) $(TOP_EQ_DIR)/inputs/
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/dsb_top.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'dsb_top'"; \
	  echo "verilog_design2_top: 'dsb_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(TOP_LIBS),'inputs/$(notdir $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	} > $(TOP_EQ_DIR)/job.yaml
	cd $(TOP_EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 $(TOP_EQ_DIR)/eqcheck.log; exit 1; }
	grep Verdict $(TOP_EQ_DIR)/eqcheck.log
	touch $@

# -----------------------------------------------------------------------------
# Early sign-off of every level
# -----------------------------------------------------------------------------

ci-early: $(PART_DIR)/4_place.def $(SYNTH_TOP)/dsb_top.v
	$(SIGNOFF) run signoff/dsb_part.toml --early $(PART_DIR)/4_place.def --out $(CI_DIR)/early_part -j $(THREADS)
	$(SIGNOFF) run signoff/dsb_top.toml --early $(SYNTH_TOP)/dsb_top.v --out $(CI_DIR)/early_top -j $(THREADS)

# -----------------------------------------------------------------------------
# The project's own measurements
# -----------------------------------------------------------------------------

ci-checks: checks

# -----------------------------------------------------------------------------
# Top-level floorplan against the plan (outside CI, in make signoff)
# -----------------------------------------------------------------------------

.PHONY: check-top-floorplan

check-top-floorplan: $(SIGNED_TOP_DIR)/7_route.def
	TOP_DB=$(SIGNED_TOP_DIR)/7_route.odb $(LAYPNR) -exit -log $(SIGNED_TOP_DIR)/floorplan_check.log \
	  scripts/check_top_floorplan.tcl > /dev/null || { grep -E "FAIL" $(SIGNED_TOP_DIR)/floorplan_check.log; exit 1; }
	grep -E "^(PASS|FAIL)|CHECK" $(SIGNED_TOP_DIR)/floorplan_check.log

# -----------------------------------------------------------------------------
# The top's RTL against an earlier release's, through their netlists
# -----------------------------------------------------------------------------
# A reference written from the earlier release's RTL holds some unpacked
# arrays as anonymous memories, and a direct proof of it against the current
# netlist found no relation between the registers. The target therefore proves
# a chain of three links, each by the equivalence checker:
#   1. the earlier RTL equals the earlier netlist, synthesized here from the
#      earlier release's RTL, constraints and synthesis script (as equiv-top);
#   2. the earlier netlist, with the single-bit port arrays that it numbered
#      in reverse renamed k to 3-k, equals the current netlist register by
#      register (mode strict, registers paired by name);
#   3. the current netlist equals the current RTL (equiv-top).
# The earlier tree comes from git, so this target needs the history of
# BASE_RELEASE and is not part of CI.

BASE_RELEASE   ?= 5114f8f
REL_EQ_DIR      = $(realpath $(BUILD))/equiv_release
REVERSED_ARRAYS := u_in_parse.chip_valid u_in_parse.cfg_valid u_desc_load.part_valid \
                   u_pilot_select.part_take u_ls_update.upd_valid u_ls_update.upd_set_valid \
                   u_out_merge.part_take

define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['inputs/$(1)', 'inputs/boxes.v']"; \
	  echo "  - ['inputs/$(2)', 'inputs/boxes.v']"; \
	  echo "verilog_design1_top: 'dsb_top'"; \
	  echo "verilog_design2_top: 'dsb_top'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(TOP_LIBS),'inputs/$(notdir $(lib))'))]"; \
	  $(3) \
	  echo "clock: ['clk']"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: report.json"; \
	}
endef

.PHONY: equiv-release

equiv-release: $(SYNTH_TOP)/eqcheck.done $(PART_DIR)/views/dsb_part_slow.lib
	rm -rf $(REL_EQ_DIR)
	mkdir -p $(REL_EQ_DIR)/base $(REL_EQ_DIR)/synth $(REL_EQ_DIR)/rtl/inputs $(REL_EQ_DIR)/nets/inputs
	git archive $(BASE_RELEASE) rtl constraints tools | tar -x -C $(REL_EQ_DIR)/base
	git rev-parse $(BASE_RELEASE) > $(REL_EQ_DIR)/base_commit.txt
	cd $(REL_EQ_DIR)/base && SYNTH_DIR=$(REL_EQ_DIR)/synth SYNTH_THREADS=$(THREADS) \
	  SYNTH_RTL="$(COMMON_RTL) $(PART_RTL) $(TOP_RTL)" SYNTH_SDC=constraints/dsb_top.func.sdc \
	  PART_VIEWS=$(realpath $(PART_DIR))/views SYNTH_DONT_USE=tools/synth_dont_use.tcl \
	  $(GATESYN) tools/synth_top.tcl > $(REL_EQ_DIR)/synth.log 2>&1 \
	  || { tail -30 $(REL_EQ_DIR)/synth.log; exit 1; }
	@echo "link 1: release $(BASE_RELEASE) RTL against its netlist"
	cd $(REL_EQ_DIR)/base && $(GATESYN) ref --top dsb_top $(addprefix --lib ,$(TOP_LIBS)) --blackbox dsb_part \
	  --findings $(REL_EQ_DIR)/rtl/inputs/findings.txt -o $(REL_EQ_DIR)/rtl/inputs/reference.v \
	  $(COMMON_RTL) $(PART_RTL) $(TOP_RTL) > $(REL_EQ_DIR)/rtl/reference.log 2>&1 \
	  || { tail -20 $(REL_EQ_DIR)/rtl/reference.log; exit 1; }
	cp $(REL_EQ_DIR)/rtl/inputs/reference.v.boxes $(REL_EQ_DIR)/rtl/inputs/boxes.v
	cp -r $(REL_EQ_DIR)/synth/dsb_top.v $(REL_EQ_DIR)/synth/stages $(TOP_LIBS) $(REL_EQ_DIR)/rtl/inputs/
	$(call equiv_job,reference.v,dsb_top.v,echo "mode: replace"; echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; echo "hints: ['inputs/stages']";) > $(REL_EQ_DIR)/rtl/job.yaml
	cd $(REL_EQ_DIR)/rtl && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 $(REL_EQ_DIR)/rtl/eqcheck.log; exit 1; }
	grep Verdict $(REL_EQ_DIR)/rtl/eqcheck.log
	@echo "link 2: release $(BASE_RELEASE) netlist, arrays renamed, against the current netlist"
	python3 scripts/rename_registers.py $(REL_EQ_DIR)/synth/dsb_top.v $(REL_EQ_DIR)/nets/inputs/base.v 4 $(REVERSED_ARRAYS)
	cp $(SYNTH_TOP)/dsb_top.v $(REL_EQ_DIR)/nets/inputs/head.v
	cp $(REL_EQ_DIR)/rtl/inputs/boxes.v $(TOP_LIBS) $(REL_EQ_DIR)/nets/inputs/
	$(call equiv_job,base.v,head.v,echo "registers: paired";) > $(REL_EQ_DIR)/nets/job.yaml
	cd $(REL_EQ_DIR)/nets && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	  || { tail -30 $(REL_EQ_DIR)/nets/eqcheck.log; exit 1; }
	grep Verdict $(REL_EQ_DIR)/nets/eqcheck.log
	@echo "link 3: the current netlist against the current RTL"
	grep Verdict $(SYNTH_TOP)/eqcheck/eqcheck.log
