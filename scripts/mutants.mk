# ============================================================================
# mutants.mk : hand-applied mutants held to the RTL
# ============================================================================

MUTANT_OUT    ?= $(BUILD)/mutants
MUTANT_DIR    ?= tests/mutants
MUTANT_LIST   ?= $(basename $(notdir $(wildcard $(MUTANT_DIR)/*.patch)))
MUTANT_RTL    ?= rtl
MUTANT_TB     ?= tb
MUTANT_DESIGN ?= design.json

# Patches of a level's own, which replace those of the same name in
# MUTANT_DIR where its RTL differs in their context
MUTANT_LEVEL_DIR ?=

# every run of the bench that the design description names, and the runs
# of the phase bench
MUTANT_TESTS       ?= $(shell python3 -c 'import json; print(*[a.split()[0].split("=")[1] for a in json.load(open("$(MUTANT_DESIGN)"))["bench"]["plusargs"]])')
MUTANT_PHASE_TESTS ?= engine_reset last_write

# The period of the first clock goes last on every run, as the sign-off
# command adds it, so that a level runs clk_px at its own period.
MUTANT_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("$(MUTANT_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: mutant-traces mutant-proof grade-mutant-traces grade-mutant-proof

# $(call mutant_runs,FILE_LIST,OUT_DIR)
#
# A run that fails leaves no PASS line, which the comparison reports, so the
# loop goes on to the next run.
mutant_runs = rm -rf $(2); \
  for test in $(MUTANT_TESTS); do \
    mkdir -p $(2)/$$test; \
    $(call simulate,mru_tb,$(CELL_MODELS),$(1),$(MUTANT_TB)/mru_tb.sv +incdir+$(MUTANT_TB) scripts/port_trace.sv +test=$$test +port_trace=$(2)/$$test +period_ns=$(MUTANT_PERIOD)) \
      > $(2)/$$test/bench.log 2>&1 || true; \
  done; \
  for test in $(MUTANT_PHASE_TESTS); do \
    mkdir -p $(2)/$$test; \
    $(call simulate,mru_tb_phases,$(CELL_MODELS),$(1),$(MUTANT_TB)/mru_tb_phases.sv +incdir+$(MUTANT_TB) scripts/port_trace.sv +test=$$test +port_trace=$(2)/$$test +period_ns=$(MUTANT_PERIOD)) \
      > $(2)/$$test/bench.log 2>&1 || true; \
  done

# $(call mutant_patch,MUTANT)
mutant_patch = $(firstword $(wildcard $(addsuffix /$(1).patch,$(MUTANT_LEVEL_DIR) $(MUTANT_DIR))))

# ----------------------------------------------------------------------------
# Port traces of each mutant against the RTL
# ----------------------------------------------------------------------------

# Each patch is applied to a copy of the RTL folder. A mutant fails on the
# first port bit that differs in any run, and on a run that fails with either
# RTL. Patches must apply without fuzz, because a hunk placed by fuzz can
# mutate another line than the one drawn.
mutant-traces:
	mkdir -p $(MUTANT_OUT)
	$(call mutant_runs,$(MUTANT_RTL)/files.f,$(MUTANT_OUT)/rtl)
	status=0; \
	for mutant in $(MUTANT_LIST); do \
	  patch_file=$(MUTANT_DIR)/$$mutant.patch; \
	  for level_dir in $(MUTANT_LEVEL_DIR); do \
	    if [ -f $$level_dir/$$mutant.patch ]; then patch_file=$$level_dir/$$mutant.patch; fi; \
	  done; \
	  rm -rf $(MUTANT_OUT)/$$mutant; \
	  mkdir -p $(MUTANT_OUT)/$$mutant; \
	  cp -r $(MUTANT_RTL) $(MUTANT_OUT)/$$mutant/rtl; \
	  patch -s -F 0 -d $(MUTANT_OUT)/$$mutant -p1 --no-backup-if-mismatch < $$patch_file || exit 1; \
	  sed 's|^$(MUTANT_RTL)/|$(MUTANT_OUT)/'$$mutant'/rtl/|' $(MUTANT_RTL)/files.f > $(MUTANT_OUT)/$$mutant/files.f; \
	  $(call mutant_runs,$(MUTANT_OUT)/$$mutant/files.f,$(MUTANT_OUT)/$$mutant/runs); \
	  python3 scripts/gating_report.py compare --labels rtl mutant $(MUTANT_OUT)/rtl $(MUTANT_OUT)/$$mutant/runs \
	    $(MUTANT_TESTS) $(MUTANT_PHASE_TESTS) > $(MUTANT_OUT)/$$mutant.rst || status=1; \
	  sed "s/^gating trace:/$$mutant:/" $(MUTANT_OUT)/$$mutant.rst | tail -1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Proof of the find thread's child mutant
# ----------------------------------------------------------------------------

# Both threads start from all zeros and take the same inputs in every step,
# and every output must match in every step.
MUTANT_THREAD ?= $(call mutant_patch,thread_child)
MUTANT_MITER  ?= scripts/thread_miter.sv
MUTANT_SBY    ?= scripts/thread_child.sby

mutant-proof:
	rm -rf $(MUTANT_OUT)/proof
	mkdir -p $(MUTANT_OUT)/proof/mutant
	cp -r $(MUTANT_RTL) $(MUTANT_OUT)/proof/mutant/rtl
	patch -s -F 0 -d $(MUTANT_OUT)/proof/mutant -p1 --no-backup-if-mismatch < $(MUTANT_THREAD)
	sed 's/^module mru_find_thread/module thread_rtl/' $(MUTANT_RTL)/mru_find_thread.sv > $(MUTANT_OUT)/proof/thread_rtl.sv
	sed 's/^module mru_find_thread/module thread_mutant/' $(MUTANT_OUT)/proof/mutant/rtl/mru_find_thread.sv \
	  > $(MUTANT_OUT)/proof/thread_mutant.sv
	cp $(MUTANT_RTL)/mru_clock_gate.sv $(MUTANT_OUT)/proof/
	cp $(MUTANT_MITER) $(MUTANT_OUT)/proof/thread_miter.sv
	cp $(MUTANT_SBY) $(MUTANT_OUT)/proof/thread_child.sby
	cd $(MUTANT_OUT)/proof && sby -f thread_child.sby > sby.log 2>&1 || (tail -5 sby.log; exit 1)
	tail -1 $(MUTANT_OUT)/proof/sby.log

# ----------------------------------------------------------------------------
# 125 MHz grade
# ----------------------------------------------------------------------------

# The same mutants on the grade's RTL and bench copies, with the grade's runs
# and period. The grade's sources are made first, in the build folder.
GRADE_MUTANT_ARGS = MUTANT_RTL=$(GRADE_OUT)/rtl MUTANT_TB=$(GRADE_OUT)/tb MUTANT_DESIGN=design_125.json \
  MUTANT_LEVEL_DIR=tests/mutants/grade125 MUTANT_OUT=$(MUTANT_OUT)/grade125

grade-mutant-traces:
	$(MAKE) --no-print-directory grade-sources
	$(MAKE) --no-print-directory mutant-traces $(GRADE_MUTANT_ARGS)

# The grade's thread adds the engine clock and the loss count, so it has its
# own miter and proof script.
grade-mutant-proof:
	$(MAKE) --no-print-directory grade-sources
	$(MAKE) --no-print-directory mutant-proof $(GRADE_MUTANT_ARGS) \
	  MUTANT_MITER=tests/mutants/grade125/thread_miter.sv MUTANT_SBY=tests/mutants/grade125/thread_child.sby
