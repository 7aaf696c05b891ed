# ============================================================================
# gating.mk : clock gates against open gates, and enable duty
# ============================================================================

GATING_OUT   ?= $(BUILD)/gating
GATING_MODEL ?= tb/gates_open.sv
GATING_BENCH  = tb/mru_tb.sv +incdir+tb

# every run of the bench that the sign-off configuration names
GATING_TESTS ?= $(shell python3 -c 'import json; print(*[a.split()[0].split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]])')

.PHONY: gating gating-trace gating-duty

gating: gating-trace gating-duty

# ----------------------------------------------------------------------------
# Traces with the gate cells and with open gates
# ----------------------------------------------------------------------------

# Each run is traced with the kit's gate cell and again with every gate
# replaced by a wire. A failed run leaves no PASS line, which the comparison
# reports, so the loop goes on to the next run.
gating-trace:
	rm -rf $(GATING_OUT)/real $(GATING_OUT)/open
	mkdir -p $(GATING_OUT)
	grep -v '/mru_clock_gate\.sv$$' $(RTL_LIST) > $(GATING_OUT)/open.f
	for test in $(GATING_TESTS); do \
	  mkdir -p $(GATING_OUT)/real/$$test $(GATING_OUT)/open/$$test; \
	  $(call simulate,mru_tb,$(CELL_MODELS),$(RTL_LIST),$(GATING_BENCH) tb/gating_trace.sv +test=$$test +gating_trace=$(GATING_OUT)/real/$$test) \
	    > $(GATING_OUT)/real/$$test/bench.log 2>&1 || true; \
	  $(call simulate,mru_tb,$(CELL_MODELS),$(GATING_OUT)/open.f,$(GATING_MODEL) $(GATING_BENCH) tb/gating_trace.sv +test=$$test +gating_trace=$(GATING_OUT)/open/$$test) \
	    > $(GATING_OUT)/open/$$test/bench.log 2>&1 || true; \
	done
	python3 scripts/gating_report.py compare $(GATING_OUT) $(GATING_TESTS) | tee $(GATING_OUT)/trace.rst

# ----------------------------------------------------------------------------
# Enable duty on the workload
# ----------------------------------------------------------------------------

gating-duty:
	mkdir -p $(GATING_OUT)/duty
	$(call simulate,mru_tb,$(CELL_MODELS),$(RTL_LIST),$(GATING_BENCH) tb/gating_duty.sv +test=workload) \
	  > $(GATING_OUT)/duty/bench.log 2>&1 || (tail -20 $(GATING_OUT)/duty/bench.log; exit 1)
	grep -q '^BENCH PASS$$' $(GATING_OUT)/duty/bench.log || (grep -E 'rror|FAIL' $(GATING_OUT)/duty/bench.log; exit 1)
	python3 scripts/gating_report.py duty $(GATING_OUT)/duty/bench.log | tee $(GATING_OUT)/duty.rst
