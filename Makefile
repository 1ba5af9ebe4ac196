# =============================================================================
# Makefile : Citadel-DSB build targets
# =============================================================================

.DEFAULT_GOAL := place-part

include tools/flow.mk
-include tools/top.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/ci.mk
-include tools/measure.mk

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

.PHONY: synth-part floorplan-part place-part cts-part grt-part route-part gds-part views-part \
        early-part check-part eqcheck-part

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
eqcheck-part:   $(SYNTH_PART)/eqcheck.done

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
