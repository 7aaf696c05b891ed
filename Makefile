# ============================================================================
# Makefile : builds, checks and hand-off of the reconstruction unit
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
CONFIG      := signoff/mru.toml

.PHONY: all ci bench bench-eco signoff signoff-base signoff-eco hop-slack path-groups model cases cases-check contention-variants docs clean

all: place

include flow.mk
include views.mk
include scripts/checks.mk
include eco.mk
include scripts/eco_checks.mk
include scripts/gating.mk
include scripts/mutants.mk
include grade125.mk
include compact.mk
include scripts/parameters.mk

# ----------------------------------------------------------------------------
# Reference model and test images
# ----------------------------------------------------------------------------

cases:
	python3 tests/generate_cases.py

cases-check:
	python3 tests/generate_cases.py --check

model:
	PROTOCOL_BUILD=$(abspath $(BUILD))/protocol sh model/protocol/run.sh

# ----------------------------------------------------------------------------
# Contention variants
# ----------------------------------------------------------------------------

VARIANTS = $(abspath $(BUILD))/variants

# The bench reads its images from tests/cases below the working folder, so
# every variant runs in a folder of its own with absolute source paths.
contention-variants: eco-sources
	rm -rf $(VARIANTS)
	python3 tests/contention_variants.py write $(VARIANTS)
	sed 's|^|$(CURDIR)/|' $(RTL_LIST) > $(VARIANTS)/base.f
	sed 's|^|$(CURDIR)/|' $(ECO_RTL_LIST) > $(VARIANTS)/eco.f
	for variant in $$(cat $(VARIANTS)/variants.txt); do \
	  cd $(VARIANTS)/$$variant; \
	  $(call simulate,mru_tb,$(CELL_MODELS),$(VARIANTS)/base.f,$(CURDIR)/tb/mru_tb.sv +incdir+$(CURDIR)/tb +test=contention) \
	    > base.log 2>&1 || true; \
	  $(call simulate,mru_tb,$(CELL_MODELS),$(VARIANTS)/eco.f,$(abspath $(ECO_OUT))/tb/mru_tb.sv +incdir+$(abspath $(ECO_OUT))/tb +test=contention) \
	    > eco.log 2>&1 || true; \
	done
	python3 tests/contention_variants.py table $(VARIANTS) | tee $(VARIANTS)/table.rst

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------

docs:
	mkdir -p $(BUILD)/doc
	for f in doc/*.rst README.rst tools/README.rst runs/*.rst model/README.rst model/protocol/README.rst; do \
	  python3 -m docutils --halt=warning $$f $(BUILD)/doc/$$(basename $$f .rst).html; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# Revision B's bench on the patched copy of the sources
bench-eco: eco-sources
	signoff run signoff/mru_eco.toml -D eco=$(ECO_OUT) --only lock,design,bench --out $(BUILD)/signoff/bench-eco

# Extra options of the sign-off command, such as --release
SIGNOFF_ARGS ?=

# The whole sign-off of both 100 MHz revisions, the 125 MHz grade and the
# compact derivative. Every step runs, and the target fails if any of them
# failed.
signoff: gds
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-125 || status=1; \
	$(MAKE) signoff-compact || status=1; \
	exit $$status

# The base: the block to GDS, the own checks of the routed block, then every
# check of the sign-off command
signoff-base: gds
	status=0; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) hop-slack || status=1; \
	$(MAKE) path-groups || status=1; \
	$(MAKE) unloaded-cells || status=1; \
	$(MAKE) scan-shift four-state CHECK_STAGE=6_final CHECK_OUT=$(FLOW_OUT)/checks_final || status=1; \
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Revision B: the ECO stage on the routed base, its reports and own checks,
# and the sign-off command on its database
signoff-eco: $(FINAL_GDS) $(ECO_DESIGN)
	status=0; \
	$(MAKE) eco-base eco eco-equiv eco-report || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	signoff run signoff/mru_eco.toml -D eco=$(ECO_OUT) -j 8 $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Worst paths of each interface group at the slow and fast corners
path-groups: $(FINAL_GDS)
	mkdir -p $(FLOW_OUT)/reports
	for corner in slow fast; do \
	  ROUTED_DEF=$(RESULTS)/6_final.def ROUTED_SPEF=$(RESULTS)/6_final.spef CORNER=$$corner FUNC_SDC=$(FUNC_SDC) \
	    openroad -no_init -exit scripts/path_groups.tcl > $(FLOW_OUT)/reports/path_groups_$$corner.log 2>&1 \
	    || (grep -E 'FAIL|Error' $(FLOW_OUT)/reports/path_groups_$$corner.log; exit 1); \
	  grep -E '^path_groups' $(FLOW_OUT)/reports/path_groups_$$corner.log; \
	done

# Revision B's reserve on cycle 1 of the find hop
hop-slack: $(FINAL_GDS)
	mkdir -p $(FLOW_OUT)/reports
	ROUTED_DEF=$(RESULTS)/6_final.def ROUTED_SPEF=$(RESULTS)/6_final.spef FUNC_SDC=$(FUNC_SDC) \
	  openroad -no_init -exit scripts/hop_slack.tcl > $(FLOW_OUT)/reports/hop_slack.log 2>&1 \
	  || (grep -E 'FAIL|Error' $(FLOW_OUT)/reports/hop_slack.log; exit 1)
	grep -E '^hop_slack' $(FLOW_OUT)/reports/hop_slack.log

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

CI_STEPS = cases-check docs bench bench-eco port-tests place equiv early check-floorplan scan-shift four-state \
           grade-bench grade-place grade-equiv grade-early grade-check-floorplan grade-checks grade-drop-in \
           compact-bench compact-place compact-equiv compact-early compact-check-floorplan

# Make stops at the first failing step, so the closing line counts all steps.
ci: $(CI_STEPS)
	@echo "landing checks: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
