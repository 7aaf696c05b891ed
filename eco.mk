# ============================================================================
# eco.mk : revision B sources, synthesis and the ECO stage
# ============================================================================

ECO_OUT      ?= $(BUILD)/eco
ECO_RTL_LIST  = $(ECO_OUT)/rtl/files.f
ECO_PATCHES   = $(sort $(wildcard eco/*.patch))
ECO_SOURCES   = $(ECO_OUT)/sources.done
ECO_DESIGN    = $(ECO_OUT)/design.json
ECO_SYNTH     = $(ECO_OUT)/synth
ECO_NETLIST   = $(ECO_SYNTH)/mru.v
ECO_BASE      = $(ECO_OUT)/base
ECO_BASE_DEF  = $(ECO_BASE)/6_final.def
ECO_BASE_ODB  = $(ECO_BASE)/6_final.odb

.PHONY: eco-sources eco-base eco-synth

# ----------------------------------------------------------------------------
# Revision B sources
# ----------------------------------------------------------------------------

# The frozen rtl/ and tb/ stay as they are. Revision B is a copy of both with
# the patches of eco/ applied, and its file list names the copies.
eco-sources: $(ECO_SOURCES) $(ECO_DESIGN)

$(ECO_SOURCES): $(shell cat $(RTL_LIST)) $(RTL_LIST) $(wildcard tb/*) $(ECO_PATCHES)
	rm -rf $(ECO_OUT)/rtl $(ECO_OUT)/tb
	mkdir -p $(ECO_OUT)
	cp -r rtl tb $(ECO_OUT)/
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_OUT) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	sed -i 's|^rtl/|$(ECO_OUT)/rtl/|' $(ECO_RTL_LIST)
	touch $@

# The sign-off command reads revision B's sources and databases in the folder
# that it is given (-D eco=FOLDER), so its design file names that folder's
# copies.
$(ECO_DESIGN): design_eco.json
	mkdir -p $(@D)
	sed 's|"build/eco/|"$(ECO_OUT)/|' $< > $@

# ----------------------------------------------------------------------------
# Revision B synthesis
# ----------------------------------------------------------------------------

# Same script and settings as the base, so that register names match. The
# netlist is for equivalence and for the cell count against the base. The
# routed base database takes the change as an ECO, never by a new layout.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCES) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH),$(NUM_THREADS),$(ECO_RTL_LIST)) > $(ECO_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	$(call synthesize,$(ECO_SYNTH)/units,$(NUM_THREADS),$(ECO_RTL_LIST) units) > $(ECO_SYNTH)/units.log 2>&1
	tclsh scripts/unit_cells.tcl $(ECO_SYNTH)/units/units.rpt | tee $(ECO_SYNTH)/units.txt

# ----------------------------------------------------------------------------
# Start of the ECO
# ----------------------------------------------------------------------------

# Revision B's frozen check compares with this copy of the base DEF, so that
# a base rebuilt after the ECO is not taken for the ECO's start. The ECO
# stage and its reports read the database, constraints and parasitics of the
# same copy.
eco-base: $(ECO_BASE_DEF)

$(ECO_BASE_DEF): $(FINAL_GDS)
	mkdir -p $(ECO_BASE)
	cp $(foreach ext,odb sdc spef v,$(RESULTS)/6_final.$(ext)) $(ECO_BASE)/
	cp $(RESULTS)/6_final.def $(ECO_BASE_DEF)

# ----------------------------------------------------------------------------
# ECO stage on the routed base
# ----------------------------------------------------------------------------

# The stage starts from the signed-off base database, 6_final.odb, so that
# every figure of the ECO is counted against the layout that was judged. It
# writes 6_1_fill.odb of its own flow variant, and the stock flow's final
# report and GDS merge then run on it as on the base.
ECO_FLOW    = $(ECO_OUT)/flow
ECO_DB      = $(ECO_FLOW)/6_final.odb
ECO_DEF     = $(ECO_FLOW)/6_final.def
ECO_GDS     = $(ECO_FLOW)/6_final.gds
ECO_WORK    = $(abspath $(ECO_FLOW)/orfs)
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/mru/eco
ECO_LOGS    = $(ECO_WORK)/logs/ihp-sg13g2/mru/eco
ECO_REPORTS = $(ECO_FLOW)/reports
ECO_POINTS  = $(ECO_OUT)/points
ECO_EDITS   = $(ECO_POINTS)/edits.tcl
ECO_FILES   = flow/eco.tcl flow/eco_common.tcl flow/eco_clocks.tcl flow/eco_chains.tcl flow/eco_route.tcl \
              flow/layers.tcl flow/grt_layers.tcl flow/parasitics.tcl

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST))

.PHONY: eco eco-points

eco: $(ECO_GDS)

# The guard goes in at the nets that carry each bank's requests into its
# priority chain and each thread's lost cycle. They are found by their
# function over the named registers, against the unit netlists of both
# revisions, in which the bank ports keep their own ports. The patched
# netlist must equal revision B's on the patterns before any command is
# written; the equivalence checker proves the routed database afterwards.
eco-points: $(ECO_EDITS)

$(ECO_EDITS): $(ECO_BASE_DEF) $(NETLIST) $(ECO_NETLIST) flow/eco_points.py flow/netsim.py
	mkdir -p $(ECO_POINTS)
	python3 flow/eco_points.py $(ECO_BASE)/6_final.v $(ECO_BASE_DEF) $(SYNTH_OUT)/units/units.v $(ECO_SYNTH)/units/units.v \
	  $(ECO_POINTS)/points.txt $@.tmp > $(ECO_POINTS)/points.log 2>&1 || (tail -20 $(ECO_POINTS)/points.log; exit 1)
	grep '^eco_points:' $(ECO_POINTS)/points.log
	mv $@.tmp $@

ECO_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 ECO_BASE_DB=$(ECO_BASE_ODB) ECO_BASE_SDC=$(ECO_BASE)/6_final.sdc \
          ECO_FLOW_DIR=$(abspath flow) ECO_REPORTS=$(ECO_REPORTS) ECO_THREADS=$(LAYOUT_CORES)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_EDITS) $(ECO_FILES)
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_ENV) ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_OUT_DB=$@ \
	  $(call layout_script,flow/eco.tcl) > $(ECO_LOGS)/eco.log 2>&1 \
	  || (grep -E '^eco|ERROR|Error' $(ECO_LOGS)/eco.log | tail -30; rm -f $@; exit 1)
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	grep -E '^eco' $(ECO_LOGS)/eco.log

$(ECO_GDS): $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(foreach ext,odb def v spef sdc,$(ECO_RESULTS)/6_final.$(ext)) $(ECO_FLOW)/
	cp $(ECO_RESULTS)/6_final.gds $@

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the revision B RTL
# ----------------------------------------------------------------------------

# As for the base, the checker runs in the real build folder with its inputs
# one level down. The hints are those of the revision B synthesis.
ECO_EQUIV_DIR = $(realpath $(BUILD))/eco/equiv

.PHONY: eco-equiv

eco-equiv: $(ECO_GDS)
	test -n "$(realpath $(BUILD))"
	rm -rf $(ECO_EQUIV_DIR)
	mkdir -p $(ECO_EQUIV_DIR)/in
	$(call reference,$(ECO_EQUIV_DIR)/in/ref.v,$(ECO_RTL_LIST),$(NUM_THREADS)) > $(ECO_EQUIV_DIR)/ref.log 2>&1
	STAGE_DB=$(ECO_DB) NETLIST_OUT=$(ECO_EQUIV_DIR)/in/net.v \
	  $(call layout_script,flow/write_netlist.tcl) > $(ECO_EQUIV_DIR)/netlist.log 2>&1
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIV_DIR)/in/stages
	$(call prove_job,tools/equiv.yaml.in,$(ECO_EQUIV_DIR)/job.yaml)
	cd $(ECO_EQUIV_DIR) && $(call prove,job.yaml)

# ----------------------------------------------------------------------------
# ECO report
# ----------------------------------------------------------------------------

# Timing of the base and the ECO in both modes at both corners, with the
# parasitics of the flow's final report. $(ECO_REPORTS)/timing_eco_shift_fast.log
# is the ECO in shift mode at the fast corner.
ECO_TIMING = $(foreach layout,base eco,$(foreach mode,func shift,$(foreach corner,slow fast, \
               $(ECO_REPORTS)/timing_$(layout)_$(mode)_$(corner).log)))

timing_words = $(subst _, ,$(patsubst timing_%.log,%,$(notdir $(1))))
layout_def   = $(if $(filter base,$(1)),$(ECO_BASE),$(ECO_FLOW))/6_final

$(ECO_REPORTS)/timing_%.log: $(ECO_GDS) flow/eco_timing.tcl
	ROUTED_DEF=$(call layout_def,$(word 1,$(call timing_words,$@))).def \
	  ROUTED_SPEF=$(call layout_def,$(word 1,$(call timing_words,$@))).spef \
	  MODE_SDC=constraints/mru_$(word 2,$(call timing_words,$@)).sdc \
	  TIMING_MODE=$(word 2,$(call timing_words,$@)) TIMING_CORNER=$(word 3,$(call timing_words,$@)) \
	  openroad -no_init -exit flow/eco_timing.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@

$(ECO_REPORTS)/hop_%.log: $(ECO_GDS) scripts/hop_slack.tcl
	ROUTED_DEF=$(call layout_def,$*).def ROUTED_SPEF=$(call layout_def,$*).spef FUNC_SDC=$(FUNC_SDC) HOP_RESERVE_NS=0 \
	  openroad -no_init -exit scripts/hop_slack.tcl > $@.tmp 2>&1 || (grep -E 'FAIL|Error' $@.tmp; exit 1)
	mv $@.tmp $@

$(ECO_REPORTS)/cells.log: $(ECO_GDS) flow/eco_report.tcl flow/eco_count.py
	python3 flow/eco_count.py $(ECO_BASE)/6_final.v $(ECO_FLOW)/6_final.v > $@.tmp
	BASE_DEF=$(ECO_BASE_DEF) ECO_DEF=$(ECO_DEF) \
	  openroad -no_init -exit flow/eco_report.tcl >> $@.tmp 2>&1 || (grep -E 'FAIL|Error' $@.tmp; exit 1)
	mv $@.tmp $@

.PHONY: eco-report

eco-report: $(ECO_REPORTS)/cells.log $(ECO_REPORTS)/hop_base.log $(ECO_REPORTS)/hop_eco.log $(ECO_TIMING) $(ECO_DESIGN)
	( grep -h '^eco_' $(ECO_LOGS)/eco.log $(ECO_REPORTS)/cells.log; \
	  for layout in base eco; do sed -n "s/^hop_slack: /hop_slack $$layout: /p" $(ECO_REPORTS)/hop_$$layout.log; done; \
	  for file in $(ECO_TIMING); do sed -n "s/^eco_timing: /$$(basename $$file .log | cut -d_ -f2) /p" $$file; done \
	) | tee $(ECO_REPORTS)/eco_report.txt
	signoff run signoff/mru_eco.toml -D eco=$(ECO_OUT) --only equiv,frozen,timing -j 2 --out $(ECO_OUT)/signoff

# ----------------------------------------------------------------------------
# Picture of the spares
# ----------------------------------------------------------------------------

# Revision B's spares over the die and macros, by use. The picture in
# doc/images is this file of a release run, with the run's name given as
# ECO_PICTURE_RUN.
ECO_PICTURE_RUN ?=

.PHONY: eco-picture

eco-picture: $(ECO_EDITS) flow/eco_picture.py
	python3 flow/eco_picture.py $(ECO_BASE_DEF) $(ECO_POINTS)/points.txt $(ECO_REPORTS)/eco_spares.svg $(ECO_PICTURE_RUN)
