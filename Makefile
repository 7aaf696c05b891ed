# ============================================================================
# Makefile : builds, checks and hand-off of the reconstruction unit
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD       ?= build
CONFIG      := signoff/mru.toml

.PHONY: all ci bench model cases cases-check docs clean

all: place

include flow.mk
include scripts/checks.mk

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
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci: cases-check docs bench place equiv early check-floorplan scan-shift four-state

clean:
	rm -rf $(BUILD)/*
