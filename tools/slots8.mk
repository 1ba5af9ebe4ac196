# =============================================================================
# slots8.mk : bench runs of the SLOTS = 8 build in Verilator
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

SLOTS8_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SLOTS8_BUILD   ?= $(SLOTS8_ROOT)/build/slots8
SLOTS8_SIZE    ?= 8
SLOTS8_CASES   ?= back_to_back_free back_to_back_same back_to_back_waiting
SLOTS8_PERIOD  ?= 8.695
SLOTS8_TIMEOUT ?= 300
SLOTS8_GEN     := $(SLOTS8_ROOT)/tests/slots8/gen_slots8.py
PYTHON         ?= python3
VERILATOR      ?= verilator

# A mended copy of the slot contexts, compiled in place of rtl/part/slot_ctx.sv
SLOTS8_PART_OVERRIDE ?=

SLOTS8_DIR     := $(SLOTS8_BUILD)/slots$(SLOTS8_SIZE)$(if $(SLOTS8_PART_OVERRIDE),_override)
SLOTS8_PKG     := $(SLOTS8_DIR)/dsb_pkg.sv
SLOTS8_BIN     := $(SLOTS8_DIR)/dsb_tb
SLOTS8_RUN_DIR := $(SLOTS8_DIR)/run

# The committed vectors are for SLOTS = 8. Other sizes take vectors that the
# generator writes into the build folder for the run.
ifeq ($(SLOTS8_SIZE),8)
SLOTS8_CASE_DIR ?= $(SLOTS8_ROOT)/tests/slots8/cases
else
SLOTS8_CASE_DIR ?= $(SLOTS8_DIR)/cases
endif

# Sources as design.json lists them, with the package copy and the override
SLOTS8_DESIGN = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(SLOTS8_ROOT)/design.json)
SLOTS8_BENCH  = $(addprefix $(SLOTS8_ROOT)/,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                  $(SLOTS8_ROOT)/design.json))
SLOTS8_RTL    = $(foreach file,$(SLOTS8_DESIGN),$(strip \
                  $(if $(filter rtl/common/dsb_pkg.sv,$(file)),$(SLOTS8_PKG), \
                  $(if $(and $(SLOTS8_PART_OVERRIDE),$(filter rtl/part/slot_ctx.sv,$(file))),$(abspath $(SLOTS8_PART_OVERRIDE)), \
                  $(SLOTS8_ROOT)/$(file)))))

SLOTS8_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOTS8_MODELS := $(SLOTS8_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(SLOTS8_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(SLOTS8_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SLOTS8_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                 $(SLOTS8_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

SLOTS8_SOURCES = $(SLOTS8_MODELS) $(SLOTS8_RTL) $(SLOTS8_BENCH)

SLOTS8_FLAGS  ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module dsb_tb -j 8

.PHONY: sim-slots8 slots8-vectors slots8-cases slots8-clean slots8-force

# -----------------------------------------------------------------------------
# Package copy
# -----------------------------------------------------------------------------

# Only the SLOTS line may differ from the package in rtl/common.
$(SLOTS8_PKG): $(SLOTS8_ROOT)/rtl/common/dsb_pkg.sv
	@mkdir -p $(dir $@)
	sed -E 's/^(\s*localparam\s+int\s+SLOTS\s*=\s*)[0-9]+\s*;/\1$(SLOTS8_SIZE);/' $< > $@.tmp
	@test "$$(grep -cE '^\s*localparam\s+int\s+SLOTS\s*=\s*$(SLOTS8_SIZE);' $@.tmp)" = 1 \
	  || { echo "slots8: the package copy does not set SLOTS = $(SLOTS8_SIZE)"; exit 1; }
	@test "$$(wc -l < $<)" = "$$(wc -l < $@.tmp)" \
	  && test "$$(diff $< $@.tmp | grep '^[<>]' | grep -cvE '^[<>]\s*localparam\s+int\s+SLOTS\s*=')" = 0 \
	  || { echo "slots8: the package copy differs from $< beyond the SLOTS line"; exit 1; }
	@diff $< $@.tmp || true
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Bench build
# -----------------------------------------------------------------------------

# The file list is rewritten only when it changes, so that a new override
# path rebuilds the bench and a repeated run does not.
$(SLOTS8_DIR)/files.f: slots8-force
	@mkdir -p $(dir $@)
	@test -z "$(SLOTS8_PART_OVERRIDE)" || test -f "$(SLOTS8_PART_OVERRIDE)" \
	  || { echo "slots8: $(SLOTS8_PART_OVERRIDE) does not exist"; exit 1; }
	@case " $(SLOTS8_RTL) " in *" $(SLOTS8_PKG) "*) ;; \
	  *) echo "slots8: design.json does not list rtl/common/dsb_pkg.sv"; exit 1;; esac
	@printf '%s\n' $(SLOTS8_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLOTS8_BIN): $(SLOTS8_DIR)/files.f $(SLOTS8_SOURCES)
	rm -f $@
	$(VERILATOR) $(SLOTS8_FLAGS) --Mdir $(SLOTS8_DIR)/obj -o ../dsb_tb -f $(SLOTS8_DIR)/files.f \
	  > $(SLOTS8_DIR)/build.log 2>&1 || { grep -m 5 '%Error' $(SLOTS8_DIR)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# The bench reads tests/cases/NAME/ from its run folder, where tests/cases
# points at the case folder.
sim-slots8: $(SLOTS8_BIN) $(if $(filter-out 8,$(SLOTS8_SIZE)),slots8-cases)
	@test -n "$(strip $(SLOTS8_CASES))" || { echo "slots8: no case named"; exit 1; }
	@for name in $(SLOTS8_CASES); do \
	  for file in meta stim expect; do \
	    test -f $(SLOTS8_CASE_DIR)/$$name/$$file.hex \
	      || { echo "slots8: $(SLOTS8_CASE_DIR)/$$name/$$file.hex does not exist"; exit 1; }; \
	  done; \
	done
	@mkdir -p $(SLOTS8_RUN_DIR)/tests
	@ln -sfn $(SLOTS8_CASE_DIR) $(SLOTS8_RUN_DIR)/tests/cases
	@passed=0; failed=0; \
	for name in $(SLOTS8_CASES); do \
	  log=$(SLOTS8_DIR)/run.$$name.log; \
	  ( cd $(SLOTS8_RUN_DIR) && timeout --kill-after=10 $(SLOTS8_TIMEOUT) $(SLOTS8_BIN) \
	      +case=$$name +period_ns=$(SLOTS8_PERIOD) ) > $$log 2>&1; \
	  status=$$?; \
	  if grep -q '^BENCH PASS$$' $$log && [ $$status -eq 0 ] \
	     && grep -q '^FIGURE slots_per_partition $(SLOTS8_SIZE)$$' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    grep -E '^CHECK FAILED|%Error' $$log | head -n 16; \
	  fi; \
	  printf '%-22s %s  exit %s  %s\n' $$name "$$(grep -m 1 '^BENCH' $$log || echo 'BENCH no verdict')" $$status \
	    "$$(grep -m 1 '^case ' $$log)"; \
	done; \
	echo "slots8: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

slots8-vectors:
	$(PYTHON) $(SLOTS8_GEN) --check

slots8-cases:
	$(PYTHON) $(SLOTS8_GEN) --slots $(SLOTS8_SIZE) $(if $(filter-out 8,$(SLOTS8_SIZE)),--out $(SLOTS8_CASE_DIR))

slots8-clean:
	rm -rf $(SLOTS8_BUILD)

slots8-force:
