# =============================================================================
# scan.mk : scan chain descriptions and capture check of both levels
# =============================================================================

# Included by the main Makefile after flow.mk and top.mk, whose kit paths
# and build folders it uses. The chain descriptions and the expected
# capture response come from the SCAN_*_NETLIST netlists, and the bench
# simulates the SCAN_*_DUT netlists, which are the same unless set apart.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

SCAN_DIR          ?= $(BUILD)/scan
SCAN_CHAINS_DIR   ?= $(BUILD)/scan_chains
SCAN_CORES        ?= 12-14
SCAN_THREADS      ?= 3
SCAN_PATTERNS     ?= 4
SCAN_SEED         ?= 1
SCAN_RUN          := taskset -c $(SCAN_CORES)
PYTHON            ?= python3
VERILATOR         ?= verilator

SCAN_PART_NETLIST ?= $(PART_DIR)/final.v
SCAN_TOP_NETLIST  ?= $(SIGNED_TOP_DIR)/final.v
SCAN_PART_DUT     ?= $(SCAN_PART_NETLIST)
SCAN_TOP_DUT      ?= $(SCAN_TOP_NETLIST)

SCAN_INPUTS       := $(SCAN_DIR)/inputs
SCAN_SRAM         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SCAN_LIBERTY      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(SCAN_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                     $(SCAN_SRAM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
SCAN_MEMORIES     := $(SCAN_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(SCAN_SRAM)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                     $(SCAN_SRAM)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
SCAN_CELLS        := $(SCAN_DIR)/cells.v tests/probes/scan_cells.sv
SCAN_LIBRARY      := scripts/scan_netlist.py

# The C++ of a whole netlist builds about four times faster without
# optimization, and the benches still run in under half a minute.
SCAN_VERILATOR = $(SCAN_RUN) $(VERILATOR) --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j $(SCAN_THREADS) \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: scan-chains check-scan-capture check-scan-capture-part check-scan-capture-top scan-force

scan-force:

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The netlists are copied when their content changes and never named as
# prerequisites, since the flow's own rules would then rerun its stages.
# $(call scan_snapshot,COPY,SOURCE)
define scan_snapshot
$(1): scan-force
	@test -f "$(2)" || { echo "scan: $(2) does not exist"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(2) $$@ || cp $(2) $$@

endef

$(eval $(call scan_snapshot,$(SCAN_INPUTS)/dsb_part.v,$(SCAN_PART_NETLIST)))
$(eval $(call scan_snapshot,$(SCAN_INPUTS)/dsb_top.v,$(SCAN_TOP_NETLIST)))
$(eval $(call scan_snapshot,$(SCAN_INPUTS)/dsb_part_dut.v,$(SCAN_PART_DUT)))
$(eval $(call scan_snapshot,$(SCAN_INPUTS)/dsb_top_dut.v,$(SCAN_TOP_DUT)))

$(SCAN_DIR)/cells.v:
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

# -----------------------------------------------------------------------------
# Chain descriptions and capture check
# -----------------------------------------------------------------------------

# $(call scan_level,LEVEL,TOP MODULE,NETLISTS,THEIR SOURCES,SIMULATED NETLISTS,VERILATOR OPTIONS,VERILATOR FILES)
define scan_level
$(SCAN_CHAINS_DIR)/$(2).chains: $(3) $(SCAN_LIBRARY) scripts/scan_chains.py \
  constraints/$(2).shift.sdc constraints/$(2).capture.sdc
	$(SCAN_RUN) $(PYTHON) scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --origin ,$(4)) \
	  $(addprefix --liberty ,$(SCAN_LIBERTY)) --shift-sdc constraints/$(2).shift.sdc \
	  --capture-sdc constraints/$(2).capture.sdc --hold rst_n=1 --out $$@

$(SCAN_DIR)/$(1)/expect.txt: $(SCAN_CHAINS_DIR)/$(2).chains $(3) $(SCAN_LIBRARY) scripts/scan_capture.py
	mkdir -p $$(@D)
	$(SCAN_RUN) $(PYTHON) scripts/scan_capture.py prepare --chains $$< $(addprefix --netlist ,$(3)) \
	  $(addprefix --liberty ,$(SCAN_LIBERTY)) --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) \
	  --out $$(@D) > $$(@D)/prepare.log 2>&1; status=$$$$?; cat $$(@D)/prepare.log; exit $$$$status

$(SCAN_DIR)/$(1)/bench.sv: $(SCAN_DIR)/$(1)/expect.txt ;

$(SCAN_DIR)/$(1)/bench.bin: $(SCAN_DIR)/$(1)/bench.sv $(SCAN_CELLS) $(5) $(7) tests/probes/scan_capture.sv
	rm -rf $$(@D)/obj
	$(SCAN_VERILATOR) $(6) --top-module scan_capture_top --Mdir $$(@D)/obj -o ../bench.bin \
	  $(7) $(SCAN_CELLS) $(SCAN_MEMORIES) $(5) $$< tests/probes/scan_capture.sv \
	  > $$(@D)/build.log 2>&1 || { grep -m 5 '%Error' $$(@D)/build.log; echo "scan capture: $(1) build failed"; exit 1; }

check-scan-capture-$(1): $(SCAN_DIR)/$(1)/bench.bin $(SCAN_DIR)/$(1)/expect.txt
	$(SCAN_RUN) $(SCAN_DIR)/$(1)/bench.bin +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
	  +stimulus=$(SCAN_DIR)/$(1)/stimulus.mem +held=$(SCAN_DIR)/$(1)/held.mem \
	  > $(SCAN_DIR)/$(1)/run.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/$(1)/run.log; echo "scan capture: $(1) run failed"; exit 1; }
	$(PYTHON) scripts/scan_capture.py check --expect $(SCAN_DIR)/$(1)/expect.txt --log $(SCAN_DIR)/$(1)/run.log \
	  --chains $(SCAN_CHAINS_DIR)/$(2).chains --list $(SCAN_DIR)/$(1)/differences.txt \
	  > $(SCAN_DIR)/$(1)/result.txt; status=$$$$?; cat $(SCAN_DIR)/$(1)/result.txt; exit $$$$status
endef

$(eval $(call scan_level,part,dsb_part,$(SCAN_INPUTS)/dsb_part.v,$(SCAN_PART_NETLIST),$(SCAN_INPUTS)/dsb_part_dut.v,,))

# The top's bench builds the partition's model once for its four instances.
# Its C++ builds one job at a time, since parallel jobs build that model twice
# at once and the two builds can spoil each other's archive.
SCAN_TOP_OPTIONS := --hierarchical --build-jobs 1

$(eval $(call scan_level,top,dsb_top,$(SCAN_INPUTS)/dsb_top.v $(SCAN_INPUTS)/dsb_part.v,\
  $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST),$(SCAN_INPUTS)/dsb_top_dut.v $(SCAN_INPUTS)/dsb_part_dut.v,\
  $(SCAN_TOP_OPTIONS),tests/probes/scan_capture.vlt))

scan-chains: $(SCAN_CHAINS_DIR)/dsb_part.chains $(SCAN_CHAINS_DIR)/dsb_top.chains

check-scan-capture: check-scan-capture-part check-scan-capture-top
