# =============================================================================
# sim.mk : testbench runs in Verilator and in Poppy
# =============================================================================

# =============================================================================
# Settings
# =============================================================================

SIM_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_BUILD    ?= $(SIM_ROOT)/build/sim
SIM_RUN_DIR  ?= $(SIM_ROOT)
SIM_PERIOD   ?= 8.695
SIM_SEED     ?= 1
SIM_CASES    ?= full_load single_slot staggered one_partition idle limits \
                descriptors drain_reload reset_func reset_test_mode gain_corners long_packet \
                gain_unwritten gain_partial gain_rewrite gain_table

# Sources as design.json lists them
SIM_DESIGN   ?= $(SIM_ROOT)/design.json
SIM_RTL      ?= $(addprefix $(SIM_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN)))
SIM_BENCH    ?= $(addprefix $(SIM_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SIM_DESIGN)))

# Kit models of the clock-gate cell and the two memories
SIM_KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS   ?= $(SIM_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(SIM_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(SIM_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SIM_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(SIM_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

SIM_SOURCES  := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# =============================================================================
# Verilator
# =============================================================================

VERILATOR_DIR   := $(SIM_BUILD)/verilator
VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module dsb_tb -j 8

.PHONY: sim-verilator sim-verilator-build sim-poppy sim-clean sim-force

sim-verilator-build: $(VERILATOR_DIR)/dsb_tb

$(VERILATOR_DIR)/dsb_tb: $(SIM_SOURCES)
	mkdir -p $(VERILATOR_DIR)
	verilator $(VERILATOR_FLAGS) --Mdir $(VERILATOR_DIR)/obj -o ../dsb_tb $(SIM_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(VERILATOR_DIR)/build.log; exit 1; }

$(VERILATOR_DIR)/run.%.log: $(VERILATOR_DIR)/dsb_tb sim-force
	cd $(SIM_RUN_DIR) && $(VERILATOR_DIR)/dsb_tb +case=$* +period_ns=$(SIM_PERIOD) > $@ 2>&1; \
	  status=$$?; grep -q '^BENCH PASS' $@ && [ $$status -eq 0 ] \
	  || { grep -m 4 'CHECK FAILED\|%Error' $@; echo "$*: BENCH FAIL, see $@"; exit 1; }

sim-verilator: $(foreach name,$(SIM_CASES),$(VERILATOR_DIR)/run.$(name).log)
	@for name in $(SIM_CASES); do \
	  printf '%-16s %s  %s\n' $$name "$$(grep -m 1 '^BENCH' $(VERILATOR_DIR)/run.$$name.log)" \
	    "$$(grep -m 1 'Verilator: cpu' $(VERILATOR_DIR)/run.$$name.log)"; \
	  grep '^FIGURE' $(VERILATOR_DIR)/run.$$name.log | sed 's/^/                 /'; \
	done

# =============================================================================
# Poppy, four-state
# =============================================================================

POPPY_DIR := $(SIM_BUILD)/poppy

$(POPPY_DIR)/files.f: $(SIM_SOURCES)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(SIM_SOURCES) > $@

$(POPPY_DIR)/run.%.log: $(POPPY_DIR)/files.f sim-force
	cd $(SIM_RUN_DIR) && poppy sim -f $(POPPY_DIR)/files.f --top dsb_tb --seed $(SIM_SEED) --timescale 1ns/1ps \
	  +case=$* +period_ns=$(SIM_PERIOD) > $@ 2>&1; \
	  status=$$?; grep -q '^BENCH PASS' $@ && [ $$status -eq 0 ] \
	  || { grep -m 4 'CHECK FAILED\|ERROR' $@; echo "$*: BENCH FAIL, see $@"; exit 1; }

sim-poppy: $(foreach name,$(SIM_CASES),$(POPPY_DIR)/run.$(name).log)
	@for name in $(SIM_CASES); do \
	  printf '%-16s %s\n' $$name "$$(grep -m 1 '^BENCH' $(POPPY_DIR)/run.$$name.log)"; \
	done

sim-clean:
	rm -rf $(SIM_BUILD)

sim-force:
