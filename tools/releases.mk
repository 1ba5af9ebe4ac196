# =============================================================================
# releases.mk : earlier releases rebuilt from their commits
# =============================================================================

# Included by the main Makefile after flow.mk and top.mk, whose tools,
# stamps and build folders it uses.

# The top's own layout (top.mk) is the one that is signed off, measured and
# handed off.
SIGNED_TOP_DIR   := $(TOP_DIR)
SIGNED_TOP_VIEWS := $(TOP_VIEWS)

# -----------------------------------------------------------------------------
# Release 1.1 from its commit
# -----------------------------------------------------------------------------

# Release 1.1's RTL and scripts are taken from its commit into a tree of
# their own, which builds its layouts with its own make files. This needs
# the repository's history, so a shallow clone cannot build it.
RELEASE_1_1        := 96ffcc78719678b3442db235a28c72b9f1631ab2
RELEASE_1_1_DIR    := $(BUILD)/release-1.1
RELEASE_1_1_TREE   := $(RELEASE_1_1_DIR)/tree
RELEASE_1_1_TOP    := $(RELEASE_1_1_TREE)/build/dsb_top
RELEASE_1_1_PART   := $(RELEASE_1_1_TREE)/build/dsb_part
RELEASE_1_1_SYNTH  := $(RELEASE_1_1_TREE)/build/synth/dsb_top/dsb_top.v
RELEASE_1_1_FILES  := $(RELEASE_1_1_TOP)/7_route.odb $(RELEASE_1_1_TOP)/final.v $(RELEASE_1_1_TOP)/final.def \
                      $(RELEASE_1_1_PART)/final.def $(RELEASE_1_1_PART)/final.gds

.PHONY: release-1.1

release-1.1: $(RELEASE_1_1_DIR)/built

$(RELEASE_1_1_DIR)/tree.done:
	rm -rf $(RELEASE_1_1_TREE)
	mkdir -p $(RELEASE_1_1_TREE)
	git cat-file -e $(RELEASE_1_1)^{commit} \
	  || { echo "release 1.1 ($(RELEASE_1_1)) is not in this repository's history"; exit 1; }
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_TREE)
	touch $@

# The partition, its views and the top, as release 1.1's make built them.
# Its make runs without this make's flags and exported paths, which would
# otherwise point it at this tree's netlists and views (a clean release run
# found release 1.1's top waiting for this tree's top netlist).
RELEASE_1_1_MAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
  -u TOP_DIR -u TOP_NETLIST -u PART_VIEWS -u PART_LEF -u PART_GDS -u PART_DIR -u PART_NETLIST -u THREADS \
  -u ECO_SETUP_MARGIN -u ECO_HOLD_MARGIN -u ECO_PATCH_UNCERTAINTY -u ECO_PATCH_HOLD_UNCERTAINTY \
  -u ECO_CLOSE_MARGIN -u ECO_CLOSE_ROUNDS $(MAKE)

$(RELEASE_1_1_DIR)/built: $(RELEASE_1_1_DIR)/tree.done
	$(RELEASE_1_1_MAKE) -C $(RELEASE_1_1_TREE) gds-part views-part final-top > $(RELEASE_1_1_DIR)/make.log 2>&1 \
	  || { tail -30 $(RELEASE_1_1_DIR)/make.log; exit 1; }
	touch $@

$(RELEASE_1_1_FILES) $(RELEASE_1_1_SYNTH): $(RELEASE_1_1_DIR)/built
	test -f $@

# -----------------------------------------------------------------------------
# Release 1.2 from its commit
# -----------------------------------------------------------------------------

# Release 1.2's RTL and scripts, taken from its commit into a tree of their
# own, build release 1.1 from that commit and then the ECO, with release
# 1.2's make files; nothing of the working tree goes in. The step then
# compares the final DEF files of the ECO'd top and of the partition with
# the digests in runs/release-1.2.sha256, and fails on a difference or a
# missing file. Like release 1.1's, it needs the repository's history.
RELEASE_1_2        := 94332273fa67e47b787ea6f5a3f6e784f5e370c9
RELEASE_1_2_DIR    := $(BUILD)/release-1.2
RELEASE_1_2_TREE   := $(RELEASE_1_2_DIR)/tree
RELEASE_1_2_DIGEST := runs/release-1.2.sha256

.PHONY: release-1.2

release-1.2: $(RELEASE_1_2_DIR)/built
	cd $(RELEASE_1_2_TREE) && sha256sum build/dsb_top_eco/final.def build/dsb_part/final.def \
	  > $(CURDIR)/$(RELEASE_1_2_DIR)/final.sha256
	@if cmp -s $(RELEASE_1_2_DIR)/final.sha256 $(RELEASE_1_2_DIGEST); then \
	  echo "PASS release 1.2 rebuilt: its final DEF files equal the recorded digests"; \
	else \
	  diff $(RELEASE_1_2_DIGEST) $(RELEASE_1_2_DIR)/final.sha256; \
	  echo "FAIL release 1.2 rebuilt: its final DEF files differ from the recorded digests"; exit 1; \
	fi

$(RELEASE_1_2_DIR)/tree.done:
	rm -rf $(RELEASE_1_2_TREE)
	mkdir -p $(RELEASE_1_2_TREE)
	git cat-file -e $(RELEASE_1_2)^{commit} \
	  || { echo "release 1.2 ($(RELEASE_1_2)) is not in this repository's history"; exit 1; }
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_TREE)
	touch $@

# Release 1.2's sign-off, by its own configurations: the partition first,
# whose report the top's levels check reads
.PHONY: signoff-1.2

signoff-1.2: $(RELEASE_1_2_DIR)/built
	$(SIGNOFF) run signoff/release-1.2/dsb_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/release-1.2/dsb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.2's own make builds release 1.1 from its commit in turn, which
# needs the history: the tree gets this repository's objects by a link.
$(RELEASE_1_2_DIR)/built: $(RELEASE_1_2_DIR)/tree.done
	cd $(RELEASE_1_2_TREE) && { test -e .git || { git init -q && \
	  echo "$$(git -C $(CURDIR) rev-parse --git-common-dir | sed 's|^[^/]|$(CURDIR)/&|')/objects" \
	    > .git/objects/info/alternates; }; }
	$(RELEASE_1_1_MAKE) -C $(RELEASE_1_2_TREE) gds-part views-part eco-top views-eco build/release-1.1/part_start.odb \
	  > $(RELEASE_1_2_DIR)/make.log 2>&1 \
	  || { tail -30 $(RELEASE_1_2_DIR)/make.log; exit 1; }
	touch $@

