# =============================================================================
# Makefile : Citadel-DSB build targets
# =============================================================================

.DEFAULT_GOAL := place-part

include tools/flow.mk
-include tools/top.mk
include tools/releases.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/ci.mk
-include tools/measure.mk
-include tools/scan.mk
-include tools/gatesim.mk
include tools/handoff.mk
-include tools/breakdown.mk
-include tools/spares.mk
-include tools/slots8.mk

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

.PHONY: synth-part floorplan-part place-part cts-part grt-part route-part gds-part views-part \
        early-part check-part equiv-part

synth-part:     $(SYNTH_PART)/dsb_part.v
floorplan-part: $(PART_DIR)/3_grid.odb
place-part:     $(PART_DIR)/4_place.def
cts-part:       $(PART_DIR)/5_cts.odb
grt-part:       $(PART_DIR)/6_grt.odb
route-part:     $(PART_DIR)/final.def
gds-part:       $(PART_DIR)/final.gds
views-part:     $(PART_VIEW_FILES)
early-part:     $(PART_DIR)/early.done
check-part:     $(PART_DIR)/floorplan_check.txt
equiv-part:     $(PART_EQUIV_DONE)

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

.PHONY: synth-top

synth-top: $(SYNTH_TOP)/dsb_top.v

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------

.PHONY: clean-part

clean-part:
	rm -rf $(SYNTH_PART) $(PART_DIR)

# -----------------------------------------------------------------------------
# Sign-off of every level
# -----------------------------------------------------------------------------

# Rebuilds both levels to GDS, runs the sign-off command on the partition and
# then on the top (whose levels check reads the partition's run), and then the
# project's own measurements. Every step runs, and the target fails at the end
# if any of them failed.
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-part signoff-top checks check-sram-enables check-part check-top-floorplan check-scan \
                 check-scan-capture check-power check-flat-timing measure-trees count-cells \
                 check-gain-x check-ties check-spares-fail measure-tree-slews measure-view-arcs

.PHONY: signoff signoff-part signoff-top $(filter-out signoff-part signoff-top,$(SIGNOFF_STEPS))

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"

signoff-part: gds-part views-part
	$(SIGNOFF) run signoff/dsb_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: final-top
	$(SIGNOFF) run signoff/dsb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

.PHONY: handoff

handoff: gds-part views-part final-top views-top $(HANDOFF_MANIFEST)
