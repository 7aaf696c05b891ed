# ============================================================================
# views.mk : hand-off views of a routed database
# ============================================================================

VIEWS_DB      ?= $(RESULTS)/6_final.odb
VIEWS_OUT     ?= $(BUILD)/views/base
ECO_FLOW      ?= $(BUILD)/eco/flow

VIEWS_WORK     = $(VIEWS_OUT)/work
VIEWS_REPORTS  = $(VIEWS_OUT)/reports
VIEWS_GDS      = $(basename $(VIEWS_DB)).gds
VIEWS_MODES    = func shift
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SHIFT_SDC     ?= constraints/mru_shift.sdc

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

LIBERTY_slow_1p08V_125C = SLOW_LIB_FILES
LIBERTY_typ_1p20V_25C   = TYP_LIB_FILES
LIBERTY_fast_1p32V_m40C = FAST_LIB_FILES

# The platform has one set of extraction rules, and they are nominal.
# Sign-off takes their capacitance times 1.12 at the slow corner and times
# 0.88 at the fast one, so the views' slow and fast parasitics come from
# copies scaled so (flow/scale_rules.py), as the flow's final extraction
# does at the slow corner (flow/final_rules.tcl), and the typical ones from
# the rules as they are. Before release 2.0 every corner took the nominal
# rules, and revision B's slow view read its worst setup slack 0.5 ns above
# sign-off's (run release-7).
KIT_RCX                = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RCX_slow_1p08V_125C   ?= $(VIEWS_WORK)/rcx_slow.rules
RCX_typ_1p20V_25C     ?= $(KIT_RCX)
RCX_fast_1p32V_m40C   ?= $(VIEWS_WORK)/rcx_fast.rules
RCX_SCALE_slow         = 1.12
RCX_SCALE_fast         = 0.88

$(VIEWS_WORK)/rcx_%.rules: flow/scale_rules.py
	mkdir -p $(@D)
	python3 flow/scale_rules.py $(KIT_RCX) $(RCX_SCALE_$*) $@

# Constraints are written at the slow corner, and the IR drop is taken at
# the typical corner, where the sign-off command takes power.
SDC_CORNER = slow_1p08V_125C
IR_CORNER  = typ_1p20V_25C
IR_VOLTS   = 1.20

# $(call flow_value,NAME) is a setting of flow/config.mk as the stock flow
# expands it. It is read only when a recipe needs it.
flow_value = $(or $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) print-$(1) | sed -n 's/^$(1): *//p'), \
  $(error flow/config.mk gives no $(1)))

# $(call views_session,SCRIPT,LOG) runs a layout script and keeps its log.
views_session = $(call layout_script,$(1)) > $(2) 2>&1 || (tail -20 $(2); rm -f $@; exit 1)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEWS_FILES = $(VIEWS_OUT)/mru.gds $(VIEWS_OUT)/mru.lef $(VIEWS_OUT)/mru.v $(VIEWS_OUT)/mru_power.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/mru_$(corner).lib $(VIEWS_OUT)/mru_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/mru_$(mode).sdc) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/timing_$(mode)_$(corner).rpt)) \
  $(VIEWS_REPORTS)/ir_drop.rpt

.PHONY: views views-database views-eco views-eco-check views-check views-present

views: views-database $(VIEWS_FILES)

views-database:
	@test -f $(VIEWS_DB) || { echo "views: no routed database $(VIEWS_DB); run make gds or give VIEWS_DB"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no GDS beside $(VIEWS_DB)"; exit 1; }

# ----------------------------------------------------------------------------
# Layout, abstract and netlists
# ----------------------------------------------------------------------------

$(VIEWS_OUT)/mru.gds: $(VIEWS_DB)
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_OUT)/mru.lef $(VIEWS_OUT)/mru.v $(VIEWS_OUT)/mru_power.v &: $(VIEWS_DB) flow/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) LEF_OUT=$(VIEWS_OUT)/mru.lef NETLIST_OUT=$(VIEWS_OUT)/mru.v \
	  POWER_NETLIST_OUT=$(VIEWS_OUT)/mru_power.v \
	  $(call views_session,flow/views_abstract.tcl,$(VIEWS_WORK)/abstract.log)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

$(foreach corner,$(VIEWS_CORNERS),$(eval $(VIEWS_OUT)/mru_$(corner).spef: $(RCX_$(corner))))

$(VIEWS_OUT)/mru_%.spef: $(VIEWS_DB) flow/views_extract.tcl flow/parasitics.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) RCX_RULES=$(RCX_$*) SPEF_OUT=$@ \
	  $(call views_session,flow/views_extract.tcl,$(VIEWS_WORK)/extract_$*.log)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# A timing model counts the driving cell of the clock port into every arc,
# so the models are written from the functional constraints without it.
$(VIEWS_WORK)/model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

# Each model is written in a session with only its own corner loaded.
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output delays.
$(VIEWS_OUT)/mru_%.lib: $(VIEWS_OUT)/mru_%.spef $(VIEWS_WORK)/model.sdc flow/views_model.tcl
	VIEWS_DB=$(VIEWS_DB) LIBERTY_FILES="$(call flow_value,$(LIBERTY_$*))" SPEF_IN=$< \
	  MODEL_SDC=$(VIEWS_WORK)/model.sdc CORNER=$* LIBERTY_OUT=$@ \
	  $(call views_session,flow/views_model.tcl,$(VIEWS_WORK)/model_$*.log)

# ----------------------------------------------------------------------------
# Constraints and timing reports
# ----------------------------------------------------------------------------

VIEWS_SDC_func  = $(FUNC_SDC)
VIEWS_SDC_shift = $(SHIFT_SDC)

$(foreach mode,$(VIEWS_MODES),$(eval $(VIEWS_OUT)/mru_$(mode).sdc: $(VIEWS_SDC_$(mode))))

$(VIEWS_OUT)/mru_%.sdc: $(VIEWS_OUT)/mru_$(SDC_CORNER).spef flow/views_sdc.tcl
	VIEWS_DB=$(VIEWS_DB) LIBERTY_FILES="$(call flow_value,$(LIBERTY_$(SDC_CORNER)))" \
	  SPEF_IN=$(VIEWS_OUT)/mru_$(SDC_CORNER).spef MODE_SDC=$(VIEWS_SDC_$*) SDC_OUT=$@ \
	  $(call views_session,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log)

# $(call views_timing,MODE,SDC) reports one mode at the corner of the stem.
views_timing = mkdir -p $(VIEWS_REPORTS); \
  VIEWS_DB=$(VIEWS_DB) LIBERTY_FILES="$(call flow_value,$(LIBERTY_$*))" SPEF_IN=$< \
  MODE=$(1) MODE_SDC=$(2) CORNER=$* $(call views_session,flow/views_timing.tcl,$(VIEWS_WORK)/timing_$(1)_$*.log); \
  cp $(VIEWS_WORK)/timing_$(1)_$*.log $@

$(VIEWS_REPORTS)/timing_func_%.rpt: $(VIEWS_OUT)/mru_%.spef $(FUNC_SDC) flow/views_timing.tcl
	$(call views_timing,func,$(FUNC_SDC))

$(VIEWS_REPORTS)/timing_shift_%.rpt: $(VIEWS_OUT)/mru_%.spef $(SHIFT_SDC) flow/views_timing.tcl
	$(call views_timing,shift,$(SHIFT_SDC))

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

$(VIEWS_REPORTS)/ir_drop.rpt: $(VIEWS_OUT)/mru_$(IR_CORNER).spef $(FUNC_SDC) flow/views_ir.tcl
	mkdir -p $(VIEWS_REPORTS)
	VIEWS_DB=$(VIEWS_DB) LIBERTY_FILES="$(call flow_value,$(LIBERTY_$(IR_CORNER)))" SPEF_IN=$< \
	  MODE_SDC=$(FUNC_SDC) SUPPLY_VOLTS=$(IR_VOLTS) IR_DIR=$(VIEWS_WORK) \
	  $(call views_session,flow/views_ir.tcl,$(VIEWS_WORK)/ir_drop.log)
	cp $(VIEWS_WORK)/ir_drop.log $@

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

views-eco:
	@test -d $(ECO_FLOW) || { echo "views-eco: no revision B folder $(ECO_FLOW); run the ECO stage first"; exit 1; }
	@test -f $(ECO_FLOW)/6_final.odb || { echo "views-eco: no 6_final.odb in $(ECO_FLOW)"; exit 1; }
	$(MAKE) views VIEWS_DB=$(abspath $(ECO_FLOW))/6_final.odb VIEWS_OUT=$(BUILD)/views/eco

views-eco-check:
	$(MAKE) views-check VIEWS_OUT=$(BUILD)/views/eco

# ----------------------------------------------------------------------------
# Read-back of the views
# ----------------------------------------------------------------------------

# The checks never rebuild a view, so a missing or broken one fails them.
VIEWS_CHECK      = $(VIEWS_OUT)/check
VIEWS_CHECK_LOGS = $(VIEWS_CHECK)/gds.log $(VIEWS_CHECK)/lef.log \
  $(VIEWS_CHECK)/netlist_mru.log $(VIEWS_CHECK)/netlist_mru_power.log \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/timing_func_$(corner).log) \
  $(VIEWS_CHECK)/timing_shift_$(SDC_CORNER).log \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/liberty_$(corner).log)
VIEWS_LEF_FILES  = $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)

# $(call views_check,COMMAND) runs one read-back into the target log.
views_check = $(1) > $@ 2>&1 || (tail -20 $@; echo "views-check: $(notdir $@) failed"; exit 1); \
  grep '^views_check:' $@

views-check: views-present $(VIEWS_CHECK_LOGS)
	@cat $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/liberty_$(corner).log) | awk \
	  '/^views_check: liberty/ { delay[++count] = $$7 } \
	   END { if (count != 3 || !(delay[1] > delay[2] && delay[2] > delay[3] && delay[1] > 1.5 * delay[3])) { \
	           print "views-check: clock-to-output is not slow > typical > fast by a cell-delay ratio"; exit 1 } \
	         printf "views_check: clock-to-output slow / fast %.2f\n", delay[1] / delay[3] }'
	@echo "views-check: every view of $(VIEWS_OUT) reads back"

views-present:
	@mkdir -p $(VIEWS_CHECK)
	@missing=0; for file in $(VIEWS_FILES); do \
	  test -s $$file || { echo "views-check: $$file is missing"; missing=1; }; \
	done; exit $$missing

$(VIEWS_CHECK)/gds.log: views-present
	@$(call views_check,python3 flow/views_check_gds.py $(VIEWS_OUT)/mru.gds $(VIEWS_OUT)/mru.lef)

$(VIEWS_CHECK)/lef.log: views-present
	@TECH_LEF=$(call flow_value,TECH_LEF) VIEWS_LEF=$(VIEWS_OUT)/mru.lef \
	  $(call views_check,$(call layout_script,flow/views_check_lef.tcl))

$(VIEWS_CHECK)/netlist_%.log: views-present
	@LEF_FILES="$(VIEWS_LEF_FILES)" VIEWS_LEF=$(VIEWS_OUT)/mru.lef LIBERTY_FILES="$(call flow_value,SLOW_LIB_FILES)" \
	  NETLIST=$(VIEWS_OUT)/$*.v SUPPLY=$(if $(findstring power,$*),1,0) \
	  $(call views_check,$(call layout_script,flow/views_check_netlist.tcl))

# $(call views_check_timing,MODE) reads netlist, SPEF and written SDC back.
views_check_timing = LEF_FILES="$(VIEWS_LEF_FILES)" LIBERTY_FILES="$(call flow_value,$(LIBERTY_$*))" \
  NETLIST=$(VIEWS_OUT)/mru.v VIEWS_SPEF=$(VIEWS_OUT)/mru_$*.spef VIEWS_SDC=$(VIEWS_OUT)/mru_$(1).sdc \
  $(call views_check,$(call layout_script,flow/views_check_timing.tcl)); \
  ! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $@

$(VIEWS_CHECK)/timing_func_%.log: views-present
	@$(call views_check_timing,func)

$(VIEWS_CHECK)/timing_shift_%.log: views-present
	@$(call views_check_timing,shift)

$(VIEWS_CHECK)/liberty_%.log: views-present
	@VIEWS_LIBERTY=$(VIEWS_OUT)/mru_$*.lib CHECK_DIR=$(VIEWS_CHECK) CORNER=$* \
	  $(call views_check,sta -no_init -no_splash -exit flow/views_check_liberty.tcl)

# ----------------------------------------------------------------------------
# Pin order of the integration notes
# ----------------------------------------------------------------------------

PIN_DEF ?= $(basename $(VIEWS_DB)).def

.PHONY: pin-table pin-table-check

pin-table:
	python3 scripts/pin_table.py $(PIN_DEF) doc/pins.inc

pin-table-check:
	python3 scripts/pin_table.py --check $(PIN_DEF) doc/pins.inc
