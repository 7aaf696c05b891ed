# ============================================================================
# eco_checks.mk : own checks of the revision B layout
# ============================================================================

# The ECO stage writes its database and DEF beside its GDS.
$(ECO_DB) $(ECO_DEF): $(ECO_GDS) ;

# What is judged. A stand-in can be given here without touching the rules
# that build the ECO database or its start. Give it by these variables, not
# by make -o, which the child makes of eco-own-checks do not receive.
ECO_CHECK_START  ?= $(ECO_BASE_DEF)
ECO_CHECK_DEF    ?= $(ECO_DEF)
ECO_CHECK_DB     ?= $(ECO_DB)
ECO_CHECK_OUT    ?= $(ECO_OUT)/checks
ECO_SELFTEST     ?= $(ECO_OUT)/selftest

ECO_OWN_CHECKS    = eco-check-macros eco-check-grid eco-check-clocks eco-unloaded-cells eco-scan-shift eco-four-state
ECO_FAULT_CASES   = macro_moved strap_shortened flop_new_buffer clock_buffer_moved leaf_overloaded guard_flops

.PHONY: eco-own-checks eco-checks-selftest eco-scan-shift eco-four-state \
        eco-check-macros eco-check-grid eco-check-clocks eco-unloaded-cells

# $(call eco_check,CHECK,START_DEF,ECO_DEF,LOG)
eco_check = BASE_DEF=$(2) ECO_DEF=$(3) openroad -no_init -exit scripts/check_eco_$(1).tcl > $(4) 2>&1

# ----------------------------------------------------------------------------
# Macros, power grid and clock leaves against the start
# ----------------------------------------------------------------------------

eco-check-macros eco-check-grid eco-check-clocks: eco-check-%: $(ECO_CHECK_START) $(ECO_CHECK_DEF)
	mkdir -p $(ECO_CHECK_OUT)
	$(call eco_check,$*,$(ECO_CHECK_START),$(ECO_CHECK_DEF),$(ECO_CHECK_OUT)/check_eco_$*.log) \
	  || (grep -E '^FAIL|Error' $(ECO_CHECK_OUT)/check_eco_$*.log; exit 1)
	grep -E '^(grid|leaf|check_eco_)' $(ECO_CHECK_OUT)/check_eco_$*.log

# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------

eco-unloaded-cells: $(ECO_CHECK_DEF)
	mkdir -p $(ECO_CHECK_OUT)
	$(call unloaded_cells,$(ECO_CHECK_DEF),$(ECO_CHECK_OUT)/check_unloaded_cells.log)

# ----------------------------------------------------------------------------
# Scan shift and four-state simulations
# ----------------------------------------------------------------------------

# The netlist is written here and handed to the child make by its absolute
# path, which no rule names. A child make gets no -o option, so a rule back
# to the database would rebuild the ECO stage under a stand-in database.
ECO_CHECK_NETLIST = $(ECO_CHECK_OUT)/mru.v
ECO_SIMULATION    = CHECK_NETLIST=$(abspath $(ECO_CHECK_NETLIST)) CHECK_OUT=$(ECO_CHECK_OUT) \
                    CHECK_RTL_LIST=$(ECO_RTL_LIST)

$(ECO_CHECK_NETLIST): $(ECO_CHECK_DB)
	mkdir -p $(ECO_CHECK_OUT)
	STAGE_DB=$< NETLIST=$@ $(call layout_script,scripts/scan_shift.tcl) > $(ECO_CHECK_OUT)/netlist.log 2>&1 \
	  || (tail -20 $(ECO_CHECK_OUT)/netlist.log; rm -f $@; exit 1)

eco-scan-shift: $(ECO_CHECK_NETLIST)
	$(MAKE) --no-print-directory scan-shift $(ECO_SIMULATION)

eco-four-state: $(ECO_CHECK_NETLIST) $(ECO_SOURCES)
	$(MAKE) --no-print-directory four-state $(ECO_SIMULATION)

# ----------------------------------------------------------------------------
# All own checks
# ----------------------------------------------------------------------------

# Every check runs, and the target fails if any of them failed.
eco-own-checks:
	@passed=0; failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	echo "revision B own checks: $$passed of $(words $(ECO_OWN_CHECKS)) passed$${failed:+, failed:$$failed}"; \
	test -z "$$failed"

# ----------------------------------------------------------------------------
# Self-test on damaged copies of the start
# ----------------------------------------------------------------------------

$(ECO_SELFTEST)/%.def: $(ECO_CHECK_START) tests/eco_faults.tcl
	mkdir -p $(ECO_SELFTEST)
	BASE_DEF=$(ECO_CHECK_START) CASE=$* OUT_DEF=$@ openroad -no_init -exit tests/eco_faults.tcl \
	  > $(ECO_SELFTEST)/$*.log 2>&1 || (grep -E 'FAIL|Error' $(ECO_SELFTEST)/$*.log; rm -f $@; exit 1)

# $(call expect_fault,CHECK,CASE): the check must end with its own verdict
# of faults, since a crash also exits non-zero.
expect_fault = if $(call eco_check,$(1),$(ECO_CHECK_START),$(ECO_SELFTEST)/$(2).def,$(ECO_SELFTEST)/$(1)_$(2).log); then \
    echo "selftest: $(1) passed $(2)"; exit 1; fi; \
  grep -qE '^check_eco_$(1): [0-9]+ faults' $(ECO_SELFTEST)/$(1)_$(2).log \
    || (echo "selftest: $(1) gave no verdict on $(2)"; exit 1); \
  echo "selftest: $(1) failed $(2) as expected: $$(grep -m1 '^FAIL' $(ECO_SELFTEST)/$(1)_$(2).log)"

# $(call expect_pass,CHECK,CASE)
expect_pass = $(call eco_check,$(1),$(ECO_CHECK_START),$(ECO_SELFTEST)/$(2).def,$(ECO_SELFTEST)/$(1)_$(2).log) \
    || (echo "selftest: $(1) failed $(2)"; grep '^FAIL' $(ECO_SELFTEST)/$(1)_$(2).log; exit 1); \
  echo "selftest: $(1) passed $(2) as expected: $$(grep '^check_eco_$(1)' $(ECO_SELFTEST)/$(1)_$(2).log)"

# Two flops on a leaf of each find thread, named like the guard's loss
# count, make a legal ECO, and every check must pass it.
eco-checks-selftest: $(foreach case,$(ECO_FAULT_CASES),$(ECO_SELFTEST)/$(case).def)
	@$(call expect_fault,macros,macro_moved)
	@$(call expect_fault,grid,strap_shortened)
	@$(call expect_fault,clocks,flop_new_buffer)
	@$(call expect_fault,clocks,clock_buffer_moved)
	@$(call expect_fault,clocks,leaf_overloaded)
	@$(call expect_pass,macros,guard_flops)
	@$(call expect_pass,grid,guard_flops)
	@$(call expect_pass,clocks,guard_flops)
	@echo "eco-checks-selftest: 5 faults caught, the legal stand-in passed"
