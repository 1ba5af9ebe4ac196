# =============================================================================
# checks.mk : project measurements that sign-off does not make
# =============================================================================

# Included by the main Makefile. Each check prints its figure and fails on a
# missed target, and also when it cannot run or its log is incomplete.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

CHECKS_DIR      ?= build/checks
CHECK_THREADS   ?= 4
CHECK_SEED      ?= 1
PYTHON          ?= python3
POPPY           ?= poppy

# Extra plusargs of the reset probe, such as +reset_cycles=N
CHECK_RESET_ARGS ?=

# Targets, as the specification states them
CHECK_LOOP_LIMIT   ?= 48
CHECK_MARGIN_LIMIT ?= 0
CHECK_GATED_LIMIT  ?= 90

CHECK_RTL := rtl/common/dsb_pkg.sv \
             $(filter-out rtl/common/dsb_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/part/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))

CHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

# The memory models' timing checks fire on zero-delay edges, so they are off.
CHECK_SIM = $(POPPY) sim -f $(1) --top $(2) --seed $(CHECK_SEED) --timescale 1ns/1ps \
            --threads $(CHECK_THREADS) +notimingchecks

.PHONY: checks check-pilot-loop check-update-arrival check-reset-x check-gated-share check-sram-enables

checks: check-pilot-loop check-update-arrival check-reset-x check-gated-share

# -----------------------------------------------------------------------------
# Pilot loop and update arrival
# -----------------------------------------------------------------------------

PILOT_PROBE := tests/probes/part_watch.sv tests/probes/pilot_probe.sv

$(CHECKS_DIR)/pilot_probe.f: $(CHECK_MODELS) $(CHECK_RTL) $(PILOT_PROBE)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

# $(call run_pilot_probe,CASE)
define run_pilot_probe
	$(call CHECK_SIM,$(CHECKS_DIR)/pilot_probe.f,pilot_probe) +case=$(1) \
	  > $(CHECKS_DIR)/pilot_probe.$(1).log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/pilot_probe.$(1).log; echo "probe run of $(1) failed"; exit 1; }
endef

check-pilot-loop: $(CHECKS_DIR)/pilot_probe.f
	$(call run_pilot_probe,single_slot)
	$(PYTHON) scripts/measure_pilot.py loop $(CHECKS_DIR)/pilot_probe.single_slot.log \
	  --limit $(CHECK_LOOP_LIMIT) > $(CHECKS_DIR)/pilot_loop.txt; \
	  status=$$?; cat $(CHECKS_DIR)/pilot_loop.txt; exit $$status

check-update-arrival: $(CHECKS_DIR)/pilot_probe.f
	$(call run_pilot_probe,full_load)
	$(PYTHON) scripts/measure_pilot.py margin $(CHECKS_DIR)/pilot_probe.full_load.log \
	  --limit $(CHECK_MARGIN_LIMIT) > $(CHECKS_DIR)/update_arrival.txt; \
	  status=$$?; cat $(CHECKS_DIR)/update_arrival.txt; exit $$status

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

$(CHECKS_DIR)/reset_probe.f: $(CHECK_MODELS) $(CHECK_RTL) tests/probes/reset_probe.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

check-reset-x: $(CHECKS_DIR)/reset_probe.f
	$(call CHECK_SIM,$<,reset_probe) $(CHECK_RESET_ARGS) > $(CHECKS_DIR)/reset_probe.log 2>&1; \
	  status=$$?; grep '^RESET\|^reset_unknown_signals' $(CHECKS_DIR)/reset_probe.log; \
	  grep -q '^RESET PASS' $(CHECKS_DIR)/reset_probe.log && [ $$status -eq 0 ] \
	  || { grep -m 5 -i 'error' $(CHECKS_DIR)/reset_probe.log; echo "reset check failed, see $(CHECKS_DIR)/reset_probe.log"; exit 1; }

# -----------------------------------------------------------------------------
# Share of gated flip-flops
# -----------------------------------------------------------------------------

# Both levels are synthesized here with the flow's own scripts, the top
# with the partitions as boxes. The layout's views are left out, so that the
# check never waits for a partition layout. Point CHECK_PART_NETLIST and
# CHECK_TOP_NETLIST at other netlists to count those instead.
CHECK_GATESYN      ?= gatesyn
CHECK_SYNTH        := $(CHECKS_DIR)/synth
CHECK_PART_NETLIST ?= $(CHECK_SYNTH)/dsb_part/dsb_part.v
CHECK_TOP_NETLIST  ?= $(CHECK_SYNTH)/dsb_top/dsb_top.v
CHECK_LIBERTY      ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

CHECK_COMMON_RTL := $(filter rtl/common/%,$(CHECK_RTL))
CHECK_PART_RTL   := $(filter rtl/part/%,$(CHECK_RTL))

$(CHECK_SYNTH)/dsb_part/dsb_part.v: $(CHECK_COMMON_RTL) $(CHECK_PART_RTL) constraints/dsb_part.func.sdc \
                                    tools/synth_part.tcl tools/synth_dont_use.tcl
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_THREADS=$(CHECK_THREADS) \
	SYNTH_RTL="$(CHECK_COMMON_RTL) $(CHECK_PART_RTL)" SYNTH_SDC=constraints/dsb_part.func.sdc \
	SYNTH_DONT_USE=tools/synth_dont_use.tcl \
	$(CHECK_GATESYN) tools/synth_part.tcl > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }

$(CHECK_SYNTH)/dsb_top/dsb_top.v: $(CHECK_RTL) constraints/dsb_top.func.sdc \
                                  tools/synth_top.tcl tools/synth_dont_use.tcl
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_THREADS=$(CHECK_THREADS) \
	SYNTH_RTL="$(CHECK_RTL)" SYNTH_SDC=constraints/dsb_top.func.sdc \
	PART_VIEWS=$(@D)/no_views SYNTH_DONT_USE=tools/synth_dont_use.tcl \
	$(CHECK_GATESYN) tools/synth_top.tcl > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }

check-gated-share: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST)
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/measure_gated_share.py --liberty $(CHECK_LIBERTY) \
	  --part $(CHECK_PART_NETLIST) --top $(CHECK_TOP_NETLIST) --limit $(CHECK_GATED_LIMIT) \
	  > $(CHECKS_DIR)/gated_share.txt; \
	  status=$$?; cat $(CHECKS_DIR)/gated_share.txt; exit $$status

# -----------------------------------------------------------------------------
# Clock-gate duty
# -----------------------------------------------------------------------------

# Flip-flop and gate clock activity of the idle and one-partition runs against
# full load, from the duty of every clock gate in an RTL run and the gate
# fan-out of both netlists. The probe binds a counter into every gate, so it
# runs in Verilator.
DUTY_CASES := idle one_partition full_load
DUTY_DIR   := $(CHECKS_DIR)/gate_duty

.PHONY: probe-gate-duty

$(DUTY_DIR)/gate_duty: $(CHECK_MODELS) $(CHECK_RTL) tests/probes/gate_duty.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --top-module gate_duty -j $(CHECK_THREADS) --Mdir $(@D)/obj -o ../gate_duty $^ \
	  > $(@D)/build.log 2>&1 || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

$(DUTY_DIR)/%.log: $(DUTY_DIR)/gate_duty
	$< +case=$* > $@ 2>&1 || { mv $@ $@.failed; echo "gate duty run of $* failed"; exit 1; }

probe-gate-duty: $(CHECK_PART_NETLIST) $(CHECK_TOP_NETLIST) $(foreach name,$(DUTY_CASES),$(DUTY_DIR)/$(name).log)
	$(PYTHON) tests/probes/gate_duty.py --part $(CHECK_PART_NETLIST) --top $(CHECK_TOP_NETLIST) \
	  $(foreach name,$(DUTY_CASES),$(DUTY_DIR)/$(name).log) > $(DUTY_DIR)/gate_duty.txt; \
	  status=$$?; cat $(DUTY_DIR)/gate_duty.txt; exit $$status

# -----------------------------------------------------------------------------
# Memory enables
# -----------------------------------------------------------------------------

# Every cycle with a macro enabled must be a write or a read whose word the
# next register takes, in an RTL run of the bench per workload. The probe
# binds into the bench and reads the macros' pins. SRAM_DEFINES takes
# defines of the probe, such as SRAM_FORCE_ENABLE for a bad input.
SRAM_CASES   := full_load one_partition idle
SRAM_DIR     := $(CHECKS_DIR)/sram_enables
SRAM_DEFINES ?=

$(SRAM_DIR)/probe.f: $(CHECK_MODELS) $(CHECK_RTL) tb/dsb_tb.sv tests/probes/sram_enables.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

# A failing bench run is recorded and judged with the counts, not stopped on.
check-sram-enables: $(SRAM_DIR)/probe.f
	for name in $(SRAM_CASES); do \
	  $(call CHECK_SIM,$<,dsb_tb) $(addprefix -D ,$(SRAM_DEFINES)) +case=$$name \
	    > $(SRAM_DIR)/$$name.log 2>&1; echo "SIM_EXIT $$?" >> $(SRAM_DIR)/$$name.log; \
	done
	$(PYTHON) tests/probes/sram_enables.py $(foreach name,$(SRAM_CASES),$(SRAM_DIR)/$(name).log) \
	  > $(SRAM_DIR)/result.txt; status=$$?; cat $(SRAM_DIR)/result.txt; exit $$status
