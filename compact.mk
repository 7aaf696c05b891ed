# ============================================================================
# compact.mk : sources, layout and checks of the compact derivative
# ============================================================================

COMPACT_OUT      ?= $(BUILD)/compact
COMPACT_RTL_LIST  = $(COMPACT_OUT)/rtl/files.f
COMPACT_PATCHES   = $(GRADE_PATCHES) $(sort $(wildcard compact/*.patch))
COMPACT_SOURCES   = $(COMPACT_OUT)/sources.done
COMPACT_CONFIG    = signoff/mru_compact.toml

# A later metal-only fix in the arbiters lands on hop cycle 1, so the
# derivative keeps the base's reserve there.
COMPACT_HOP_RESERVE = 1.50

# The derivative runs the same flow in a build folder of its own, with its
# own RTL and layout settings and the 100 MHz constraints. Its clock check
# runs at every corner.
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(COMPACT_OUT)/flow RTL_LIST=$(COMPACT_RTL_LIST) \
  FLOW_CONFIG=flow/config_compact.mk LEVEL_FLOORPLAN_FILES=flow/pin_order_compact.tsv CONFIG=$(COMPACT_CONFIG) \
  HOP_RESERVE_NS=$(COMPACT_HOP_RESERVE) CLOCK_TARGETS=flow/clock_targets.tcl CLOCK_CORNERS="slow typ fast"

.PHONY: compact-sources compact-place compact-gds compact-equiv compact-early compact-check-floorplan \
        compact-checks compact-bench compact-views compact-views-check compact-picture signoff-compact \
        compact-pin-table compact-pin-table-check

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A copy of rtl/ and tb/ with revision B's patches, the 125 MHz grade's and
# then the derivative's applied. Only files whose content changed are
# replaced, as for the grade.
compact-sources: $(COMPACT_SOURCES)

$(COMPACT_SOURCES): $(shell cat $(RTL_LIST)) $(RTL_LIST) $(wildcard tb/*) $(COMPACT_PATCHES)
	rm -rf $(COMPACT_OUT)/staging
	mkdir -p $(COMPACT_OUT)/staging
	cp -r rtl tb $(COMPACT_OUT)/staging/
	for patch in $(COMPACT_PATCHES); do \
	  patch -s -d $(COMPACT_OUT)/staging -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(COMPACT_OUT)/rtl/|' $(COMPACT_OUT)/staging/rtl/files.f
	cd $(COMPACT_OUT)/staging && find rtl tb -type f | while read -r file; do \
	  mkdir -p ../$$(dirname $$file); cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	rm -rf $(COMPACT_OUT)/staging
	touch $@

compact-bench: $(COMPACT_SOURCES)
	signoff run $(COMPACT_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench-compact

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

compact-place: $(COMPACT_SOURCES)
	$(COMPACT_MAKE) place

compact-gds: $(COMPACT_SOURCES)
	$(COMPACT_MAKE) gds

compact-picture: $(COMPACT_SOURCES)
	$(COMPACT_MAKE) picture

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

compact-equiv: $(COMPACT_SOURCES)
	$(COMPACT_MAKE) equiv

compact-early: $(COMPACT_SOURCES)
	$(COMPACT_MAKE) early

compact-check-floorplan: $(COMPACT_SOURCES)
	$(COMPACT_MAKE) check-floorplan

# Scan shift and four-state reset of the placed derivative
compact-checks: $(COMPACT_SOURCES)
	$(COMPACT_MAKE) scan-shift four-state

# Hand-off views of the routed derivative, and their read-back
COMPACT_VIEWS = $(BUILD)/views/compact

compact-views: $(COMPACT_SOURCES)
	$(COMPACT_MAKE) views VIEWS_OUT=$(COMPACT_VIEWS)

compact-views-check:
	$(COMPACT_MAKE) views-check VIEWS_OUT=$(COMPACT_VIEWS)

# The routed derivative's own checks, then every check of the sign-off
# command
signoff-compact: $(COMPACT_SOURCES)
	status=0; \
	$(COMPACT_MAKE) gds || status=1; \
	$(COMPACT_MAKE) clock-report || status=1; \
	$(COMPACT_MAKE) hop-slack || status=1; \
	$(COMPACT_MAKE) path-groups || status=1; \
	$(COMPACT_MAKE) unloaded-cells || status=1; \
	$(COMPACT_MAKE) scan-shift four-state CHECK_STAGE=6_final CHECK_OUT=$(COMPACT_OUT)/flow/checks_final || status=1; \
	signoff run $(COMPACT_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Pin order of the derivative's section of the integration notes
compact-pin-table:
	python3 scripts/pin_table.py $(COMPACT_OUT)/flow/orfs/results/ihp-sg13g2/mru/base/6_final.def doc/pins_compact.inc

compact-pin-table-check:
	python3 scripts/pin_table.py --check $(COMPACT_OUT)/flow/orfs/results/ihp-sg13g2/mru/base/6_final.def doc/pins_compact.inc
