# ============================================================================
# gating.mk : clock gates against open gates and ungated RTL
# ============================================================================

GATING_OUT   ?= $(BUILD)/gating
GATING_MODEL ?= tb/gates_open.sv
GATING_BENCH  = tb/mru_tb.sv +incdir+tb

# every run of the bench that the sign-off configuration names
GATING_TESTS ?= $(shell python3 -c 'import json; print(*[a.split()[0].split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]])')

# the RTL before the union-find engine was gated
GATING_REFERENCE ?= 4934f3b

.PHONY: gating gating-trace gating-reference gating-duty

gating: gating-trace gating-reference gating-duty

# $(call gating_runs,FILE_LIST,MORE_FILES,OUT_DIR)
#
# A run that fails leaves no PASS line, which the comparison reports, so the
# loop goes on to the next run.
gating_runs = rm -rf $(3); \
  for test in $(GATING_TESTS); do \
    mkdir -p $(3)/$$test; \
    $(call simulate,mru_tb,$(CELL_MODELS),$(1),$(2) $(GATING_BENCH) tb/gating_trace.sv +test=$$test +gating_trace=$(3)/$$test) \
      > $(3)/$$test/bench.log 2>&1 || true; \
  done

# ----------------------------------------------------------------------------
# Gate cells against open gates
# ----------------------------------------------------------------------------

gating-trace:
	mkdir -p $(GATING_OUT)
	grep -v '/mru_clock_gate\.sv$$' $(RTL_LIST) > $(GATING_OUT)/open.f
	$(call gating_runs,$(RTL_LIST),,$(GATING_OUT)/cell)
	$(call gating_runs,$(GATING_OUT)/open.f,$(GATING_MODEL),$(GATING_OUT)/open)
	python3 scripts/gating_report.py compare --labels cell open $(GATING_OUT)/cell $(GATING_OUT)/open $(GATING_TESTS) \
	  | tee $(GATING_OUT)/trace.rst

# ----------------------------------------------------------------------------
# Gated RTL against the RTL of the reference commit
# ----------------------------------------------------------------------------

# Registers that load only through their gate differ from the open-gate run
# by design, so the gated RTL is also held to the ungated RTL of the
# reference commit, whose sources are taken from the repository.
gating-reference:
	rm -rf $(GATING_OUT)/reference_rtl
	mkdir -p $(GATING_OUT)/reference_rtl
	git archive $(GATING_REFERENCE) rtl | tar -x -C $(GATING_OUT)/reference_rtl
	sed 's|^|$(GATING_OUT)/reference_rtl/|' $(GATING_OUT)/reference_rtl/rtl/files.f > $(GATING_OUT)/reference.f
	$(call gating_runs,$(RTL_LIST),,$(GATING_OUT)/cell)
	$(call gating_runs,$(GATING_OUT)/reference.f,,$(GATING_OUT)/reference)
	python3 scripts/gating_report.py compare --labels gated reference $(GATING_OUT)/cell $(GATING_OUT)/reference \
	  $(GATING_TESTS) | tee $(GATING_OUT)/reference.rst

# ----------------------------------------------------------------------------
# Enable duty on the workload
# ----------------------------------------------------------------------------

gating-duty:
	mkdir -p $(GATING_OUT)/duty
	$(call simulate,mru_tb,$(CELL_MODELS),$(RTL_LIST),$(GATING_BENCH) tb/gating_duty.sv +test=workload) \
	  > $(GATING_OUT)/duty/bench.log 2>&1 || (tail -20 $(GATING_OUT)/duty/bench.log; exit 1)
	grep -q '^BENCH PASS$$' $(GATING_OUT)/duty/bench.log || (grep -E 'rror|FAIL' $(GATING_OUT)/duty/bench.log; exit 1)
	python3 scripts/gating_report.py duty $(GATING_OUT)/duty/bench.log | tee $(GATING_OUT)/duty.rst
