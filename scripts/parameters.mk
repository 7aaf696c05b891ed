# ============================================================================
# parameters.mk : workload cycles over the legal parameters
# ============================================================================

PARAMETER_OUT     ?= $(BUILD)/parameters
PARAMETER_RTL     ?= rtl
PARAMETER_THREADS ?= 4 5 6 7 8
PARAMETER_WINDOWS ?= 1 2 3 4 5 6 7 8
PARAMETER_POINTS   = $(foreach threads,$(PARAMETER_THREADS),$(foreach window,$(PARAMETER_WINDOWS),t$(threads)_w$(window)))

.PHONY: parameter-cycles

# Each point runs the workload on a copy of the RTL whose top-level defaults
# are changed, since the locked bench instantiates the block with its
# defaults. A run that prints no cycle figure or no verdict fails the point.
$(PARAMETER_OUT)/%/cycles.txt: $(wildcard $(PARAMETER_RTL)/*.sv) tb/mru_tb.sv tests/cases/workload.roi
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(PARAMETER_RTL)/*.sv $(@D)/rtl/
	threads=$$(echo $* | sed 's/t\([0-9]*\)_w.*/\1/'); \
	window=$$(echo $* | sed 's/.*_w\([0-9]*\)/\1/'); \
	sed -i -e "s/parameter int NUM_THREADS = [0-9]*/parameter int NUM_THREADS = $$threads/" \
	       -e "s/parameter int WINDOW      = [0-9]*/parameter int WINDOW      = $$window/" $(@D)/rtl/mru.sv; \
	grep -q "NUM_THREADS = $$threads," $(@D)/rtl/mru.sv; \
	grep -q "WINDOW      = $$window$$" $(@D)/rtl/mru.sv
	sed 's|^rtl/|$(abspath $(@D))/rtl/|' $(RTL_LIST) > $(@D)/files.f
	$(call simulate,mru_tb,$(CELL_MODELS),$(@D)/files.f,tb/mru_tb.sv +incdir+tb +test=workload) > $(@D)/bench.log 2>&1 || true
	cycles=$$(grep -E '^FIGURE cycles [0-9]+$$' $(@D)/bench.log | awk '{print $$3}'); \
	verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $(@D)/bench.log | awk '{print $$2}'); \
	test -n "$$cycles" && test -n "$$verdict" && echo "$$cycles $$verdict" > $@

parameter-cycles: $(foreach point,$(PARAMETER_POINTS),$(PARAMETER_OUT)/$(point)/cycles.txt)
	for threads in $(PARAMETER_THREADS); do \
	  printf '%s' "$$threads"; \
	  for window in $(PARAMETER_WINDOWS); do printf ' %s' "$$(tr ' ' '/' < $(PARAMETER_OUT)/t$${threads}_w$${window}/cycles.txt)"; done; \
	  echo; \
	done | tee $(PARAMETER_OUT)/table.txt
