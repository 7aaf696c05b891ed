# ============================================================================
# grade125.mk : sources, layout and checks of the 125 MHz grade
# ============================================================================

GRADE_OUT      ?= $(BUILD)/grade125
GRADE_RTL_LIST  = $(GRADE_OUT)/rtl/files.f
GRADE_PATCHES   = $(ECO_PATCHES) $(sort $(wildcard grade125/*.patch))
GRADE_SOURCES   = $(GRADE_OUT)/sources.done
GRADE_CONFIG    = signoff/mru125.toml

# The grade's hop cycle 1 holds the guard as synthesized logic, so its
# reserve is the margin kept for the grade's own later changes.
GRADE_HOP_RESERVE = 0.30

# The grade runs the same flow in a build folder of its own, with its own
# RTL, constraints and layout settings.
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_OUT=$(GRADE_OUT)/flow RTL_LIST=$(GRADE_RTL_LIST) \
  FUNC_SDC=constraints/mru125_func.sdc FLOW_CONFIG=flow/config125.mk CONFIG=$(GRADE_CONFIG) \
  HOP_RESERVE_NS=$(GRADE_HOP_RESERVE) CLOCK_TARGETS=flow/clock_targets125.tcl CLOCK_BALANCE_SKEW=

.PHONY: grade-sources grade-place grade-gds grade-equiv grade-early grade-check-floorplan grade-checks grade-drop-in \
        grade-bench grade-views grade-views-check signoff-125

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A copy of rtl/ and tb/ with revision B's patches and then the grade's
# applied, so that the 100 MHz sources stay as they are. The copy is made
# aside and only files whose content changed are replaced, so that a new
# file in tb/ does not rebuild the layout.
grade-sources: $(GRADE_SOURCES)

$(GRADE_SOURCES): $(shell cat $(RTL_LIST)) $(RTL_LIST) $(wildcard tb/*) $(GRADE_PATCHES)
	rm -rf $(GRADE_OUT)/staging
	mkdir -p $(GRADE_OUT)/staging
	cp -r rtl tb $(GRADE_OUT)/staging/
	for patch in $(GRADE_PATCHES); do \
	  patch -s -d $(GRADE_OUT)/staging -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(GRADE_OUT)/rtl/|' $(GRADE_OUT)/staging/rtl/files.f
	cd $(GRADE_OUT)/staging && find rtl tb -type f | while read -r file; do \
	  mkdir -p ../$$(dirname $$file); cmp -s $$file ../$$file || cp $$file ../$$file; \
	done
	rm -rf $(GRADE_OUT)/staging
	touch $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

grade-place: $(GRADE_SOURCES)
	$(GRADE_MAKE) place

grade-gds: $(GRADE_SOURCES)
	$(GRADE_MAKE) gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

grade-equiv: $(GRADE_SOURCES)
	$(GRADE_MAKE) equiv

grade-early: $(GRADE_SOURCES)
	$(GRADE_MAKE) early

grade-check-floorplan: $(GRADE_SOURCES)
	$(GRADE_MAKE) check-floorplan

# Scan shift and four-state reset of the placed grade
grade-checks: $(GRADE_SOURCES)
	$(GRADE_MAKE) scan-shift four-state

# Hand-off views of the routed grade, and their read-back
GRADE_VIEWS = $(BUILD)/views/grade125

grade-views: $(GRADE_SOURCES)
	$(GRADE_MAKE) views VIEWS_OUT=$(GRADE_VIEWS) SHIFT_SDC=constraints/mru125_shift.sdc

grade-views-check:
	$(GRADE_MAKE) views-check VIEWS_OUT=$(GRADE_VIEWS) SHIFT_SDC=constraints/mru125_shift.sdc

# The grade's outline and pins against those of release 2.0's routed base
# (run release-7), which tests/drop_in holds, so that the drop-in is proved
# against the release that the chip holds and not only against the base of
# the same build
DROP_IN_DEF ?= $(GRADE_OUT)/flow/placed.def

grade-drop-in: grade-place
	python3 scripts/pins_def.py $(DROP_IN_DEF) $(GRADE_OUT)/drop_in_pins.def --source "$(DROP_IN_DEF)" \
	  --check tests/drop_in/release2_pins.def

grade-bench: $(GRADE_SOURCES)
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench-125

# The routed grade's own checks, then every check of the sign-off command.
# Its frozen check reads the 100 MHz base's routed DEF of the same build.
signoff-125: $(GRADE_SOURCES) $(FINAL_GDS)
	status=0; \
	$(GRADE_MAKE) gds || status=1; \
	$(GRADE_MAKE) clock-report || status=1; \
	$(GRADE_MAKE) hop-slack || status=1; \
	$(GRADE_MAKE) path-groups || status=1; \
	$(GRADE_MAKE) unloaded-cells || status=1; \
	$(GRADE_MAKE) scan-shift four-state CHECK_STAGE=6_final CHECK_OUT=$(GRADE_OUT)/flow/checks_final || status=1; \
	$(MAKE) grade-drop-in DROP_IN_DEF=$(GRADE_OUT)/flow/orfs/results/ihp-sg13g2/mru/base/6_final.def || status=1; \
	signoff run $(GRADE_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status
