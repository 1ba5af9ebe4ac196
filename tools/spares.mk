# =============================================================================
# spares.mk : spare cell rules of the floorplan checks, seen to fail
# =============================================================================

# Included by the main Makefile after flow.mk and releases.mk. Each case damages
# a copy of a placed database with spares in one way, and passes only when
# the named rule passes on the database and fails on the copy.

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

SPARES_WORK    ?= $(BUILD)/spares_fail
SPARES_PART_DB ?= $(PART_DIR)/4_place.odb
SPARES_TOP_DB  ?= $(SIGNED_TOP_DIR)/7_route.odb
SPARES_CASES   := cells reach ties outputs clock hold share scan

SPARES_RUN = $(LAYPNR) -threads 1 -exit

# Rule that each case must break
SPARES_RULE_cells   := spare_groups
SPARES_RULE_reach   := spare_reach
SPARES_RULE_ties    := spare_ties
SPARES_RULE_outputs := spare_outputs
SPARES_RULE_clock   := spare_clock
SPARES_RULE_hold    := spare_hold
SPARES_RULE_share   := spare_share
SPARES_RULE_scan    := spare_scan

# -----------------------------------------------------------------------------
# Damage
# -----------------------------------------------------------------------------

# Written out as it stands, so that its dollars are Tcl's.
define SPARES_DAMAGE_TCL
read_db $::env(SPARES_GOOD_DB)
set block [ord::get_db_block]

# The cell by name, its hold and that of its nets lifted
proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no $name in the database"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

switch $::env(SPARES_CASE) {
  cells {
    odb::dbInst_destroy [spare spare_g01_nand2_0]
  }
  reach {
    lassign [[spare spare_g07_flop_0] getLocation] x0 y0
    lassign [[spare spare_g00_flop_0] getLocation] x1 y1
    foreach inst [$block getInsts] {
      if {[string match spare_g07_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        [spare [$inst getName]] setPlacementStatus PLACED
        $inst setLocation [expr {$x - $x0 + $x1}] [expr {$y - $y0 + $y1}]
        $inst setPlacementStatus FIRM
      }
    }
  }
  ties {
    [[spare spare_g02_nand2_0] findITerm B] disconnect
  }
  outputs {
    set net  [odb::dbNet_create $block damage_net]
    set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] damage_load]
    [[spare spare_g03_inv_0] findITerm Y] connect $net
    [$load findITerm A] connect $net
  }
  clock {
    [[spare spare_g04_flop_0] findITerm CLK] disconnect
  }
  hold {
    spare spare_g05_nand2_0
  }
  share {
    set names [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {^spare_g(0[0-9]|1[01])_}]
    foreach name $names {
      odb::dbInst_destroy [spare $name]
    }
  }
  scan {
    set chained NULL
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        set chained [[$inst findITerm Q] getNet]
        break
      }
    }
    set scan_in [[spare spare_g06_flop_0] findITerm SCD]
    $scan_in disconnect
    $scan_in connect $chained
  }
  default {
    error "no damage case $::env(SPARES_CASE)"
  }
}
write_db $::env(SPARES_BAD_DB)
endef

$(SPARES_WORK)/damage.tcl: tools/spares.mk | $(SPARES_WORK)/logs
	$(file >$@,$(value SPARES_DAMAGE_TCL))

$(SPARES_WORK)/logs:
	mkdir -p $@

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# $(call spares_case,LEVEL,CASE,GOOD_DB,DB_VARIABLE,CHECK_SCRIPT)
define spares_case
.PHONY: check-spares-fail-$(1)-$(2)
check-spares-fail-$(1)-$(2): $(SPARES_WORK)/damage.tcl $(SPARES_WORK)/$(1)_good.log
	SPARES_GOOD_DB=$(3) SPARES_BAD_DB=$(SPARES_WORK)/$(1)_$(2).odb SPARES_CASE=$(2) \
	  $(SPARES_RUN) -log $(SPARES_WORK)/logs/$(1)_$(2).damage.log $(SPARES_WORK)/damage.tcl > /dev/null \
	  || { tail -20 $(SPARES_WORK)/logs/$(1)_$(2).damage.log; exit 1; }
	$(4)=$(SPARES_WORK)/$(1)_$(2).odb $(SPARES_RUN) $(5) > $(SPARES_WORK)/$(1)_$(2).log 2>&1; \
	  status=$$$$?; line=$$$$(grep -E "^(PASS|FAIL)  $(SPARES_RULE_$(2)) " $(SPARES_WORK)/$(1)_$(2).log); \
	  echo "$(1) $(2): $$$$line"; \
	  case "$$$$line" in FAIL*) [ $$$$status -ne 0 ] ;; *) echo "$(1) $(2): the rule did not fail"; exit 1 ;; esac
	rm -f $(SPARES_WORK)/$(1)_$(2).odb
endef

# The undamaged database must pass every rule that the cases break.
# $(call spares_good,LEVEL,GOOD_DB,DB_VARIABLE,CHECK_SCRIPT)
define spares_good
$(SPARES_WORK)/$(1)_good.log: $(2) $(4) flow/common/spares.tcl | $(SPARES_WORK)/logs
	$(3)=$(2) $(SPARES_RUN) $(4) > $$@.tmp 2>&1 || true
	@for rule in $(foreach case,$(SPARES_CASES),$(SPARES_RULE_$(case))); do \
	  grep -q "^PASS  $$$$rule " $$@.tmp || { grep -E "^(PASS|FAIL)  spare_" $$@.tmp; \
	    echo "$(1): $$$$rule does not pass on $(2)"; exit 1; }; done
	mv $$@.tmp $$@
endef

$(eval $(call spares_good,part,$(SPARES_PART_DB),PART_DB,scripts/check_floorplan.tcl))
$(eval $(call spares_good,top,$(SPARES_TOP_DB),TOP_DB,scripts/check_top_floorplan.tcl))
$(foreach case,$(SPARES_CASES),\
  $(eval $(call spares_case,part,$(case),$(SPARES_PART_DB),PART_DB,scripts/check_floorplan.tcl))\
  $(eval $(call spares_case,top,$(case),$(SPARES_TOP_DB),TOP_DB,scripts/check_top_floorplan.tcl)))

.PHONY: check-spares-fail
check-spares-fail: $(foreach level,part top,$(foreach case,$(SPARES_CASES),check-spares-fail-$(level)-$(case)))
