# =============================================================================
# gatesim.mk : four-state bench runs on the routed netlists
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

CHECKS_DIR ?= build/checks
POPPY      ?= poppy

# The signed-off top, which the ECO writes
GAIN_X_TOP_NETLIST  ?= $(SIGNED_TOP_DIR)/final.v
GAIN_X_PART_NETLIST ?= build/dsb_part/final.v
GAIN_X_RUN          ?= default
GAIN_X_CASE         ?= gain_unwritten
GAIN_X_SEED         ?= 1
GAIN_X_THREADS      ?= 4
GAIN_X_TIMEOUT      ?= 600

GAIN_X_DIR    := $(CHECKS_DIR)/gain_x/$(GAIN_X_RUN)
GAIN_X_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GAIN_X_MODELS := $(GAIN_X_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(GAIN_X_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(GAIN_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(GAIN_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(GAIN_X_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
GAIN_X_BENCH  := rtl/common/dsb_pkg.sv tb/dsb_tb.sv tests/probes/gain_x.sv

# Zero delay: the cells' specify blocks are off, and the memories take their
# functional view, whose timing checks would fire on zero-delay edges.
GAIN_X_SIM = $(POPPY) sim -f $(GAIN_X_DIR)/files.f --top dsb_tb --seed $(GAIN_X_SEED) \
             --timescale 1ns/1ps -DFUNCTIONAL -nospecify +notimingchecks \
             --threads $(GAIN_X_THREADS) --build-threads $(GAIN_X_THREADS) +case=$(GAIN_X_CASE)

.PHONY: check-gain-x

# -----------------------------------------------------------------------------
# Gain memory from power-up
# -----------------------------------------------------------------------------

# The netlists are copied into the run's folder first, so that a layout run
# that rewrites them cannot change a run under way, and the copies are
# recorded with their checksums.
check-gain-x:
	@test -n "$(strip $(GAIN_X_RUN))" || { echo "gain-x: GAIN_X_RUN is empty"; exit 1; }
	@for file in $(GAIN_X_TOP_NETLIST) $(GAIN_X_PART_NETLIST) $(GAIN_X_MODELS) $(GAIN_X_BENCH) \
	             tests/cases/$(GAIN_X_CASE)/meta.hex; do \
	  test -f $$file || { echo "gain-x: $$file does not exist"; exit 1; }; \
	done
	rm -rf $(GAIN_X_DIR)
	mkdir -p $(GAIN_X_DIR)/inputs
	cp $(GAIN_X_TOP_NETLIST) $(GAIN_X_DIR)/inputs/dsb_top.v
	cp $(GAIN_X_PART_NETLIST) $(GAIN_X_DIR)/inputs/dsb_part.v
	printf '%s\n' $(GAIN_X_MODELS) $(GAIN_X_DIR)/inputs/dsb_part.v $(GAIN_X_DIR)/inputs/dsb_top.v \
	  $(GAIN_X_BENCH) > $(GAIN_X_DIR)/files.f
	@start=$$(date +%s); \
	timeout --kill-after=30 $(GAIN_X_TIMEOUT) $(GAIN_X_SIM) > $(GAIN_X_DIR)/run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -E '^GAIN_X symbols compared [0-9]+ equal [0-9]+ unknown [0-9]+ differing [0-9]+ unmatched [0-9]+ missing [0-9]+ valid_unknown [0-9]+$$' \
	  $(GAIN_X_DIR)/run.log); \
	{ echo "case          $(GAIN_X_CASE)"; \
	  echo "top netlist   $(GAIN_X_TOP_NETLIST) $$(sha256sum < $(GAIN_X_DIR)/inputs/dsb_top.v | cut -c1-16)"; \
	  echo "part netlist  $(GAIN_X_PART_NETLIST) $$(sha256sum < $(GAIN_X_DIR)/inputs/dsb_part.v | cut -c1-16)"; \
	  echo "exit status   $$status"; \
	  echo "run time      $$seconds s"; \
	  grep -m 1 '^GAIN_X start' $(GAIN_X_DIR)/run.log; \
	  grep -m 1 '^case ' $(GAIN_X_DIR)/run.log; \
	  grep -m 1 '^BENCH ' $(GAIN_X_DIR)/run.log; \
	  echo "$$summary"; } > $(GAIN_X_DIR)/result.txt; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then verdict="not finished within $(GAIN_X_TIMEOUT) s"; \
	elif [ -z "$$summary" ]; then verdict="no result in the log"; \
	elif ! grep -q '^BENCH ' $(GAIN_X_DIR)/run.log; then verdict="no bench verdict in the log"; \
	elif grep -q '^GAIN_X PASS$$' $(GAIN_X_DIR)/run.log && grep -q '^BENCH PASS$$' $(GAIN_X_DIR)/run.log \
	     && [ $$status -eq 0 ]; then verdict=PASS; \
	else verdict=FAIL; fi; \
	echo "GAIN X $$verdict" >> $(GAIN_X_DIR)/result.txt; \
	cat $(GAIN_X_DIR)/result.txt; \
	grep -m 8 '^GAIN_X unknown\|^GAIN_X differing\|^GAIN_X unmatched' $(GAIN_X_DIR)/run.log; \
	[ "$$verdict" = PASS ] || { grep -m 4 -i 'error' $(GAIN_X_DIR)/run.log; echo "gain-x: see $(GAIN_X_DIR)/run.log"; exit 1; }
