# ============================================================================
# flow.mk : synthesis, floorplan and placement of the block
# ============================================================================

include tools/tools.mk

NUM_THREADS  ?= 4
RTL_LIST     ?= rtl/files.f
FUNC_SDC     ?= constraints/mru_func.sdc
FLOW_CONFIG  ?= flow/config.mk
FLOW_OUT     ?= build/flow
LAYOUT_CORES  = 8

SYNTH_OUT     = $(FLOW_OUT)/synth
NETLIST       = $(SYNTH_OUT)/mru.v
ORFS_WORK     = $(abspath $(FLOW_OUT)/orfs)
RESULTS       = $(ORFS_WORK)/results/ihp-sg13g2/mru/base
LOGS          = $(ORFS_WORK)/logs/ihp-sg13g2/mru/base
PLACED        = $(FLOW_OUT)/placed.def

FLOORPLAN_FILES = flow/config.mk $(FLOW_CONFIG) flow/tracks.tcl flow/layers.tcl flow/pins.tcl flow/pin_order.tsv \
                  flow/scan_swap.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/keepouts.tcl $(LEVEL_FLOORPLAN_FILES)
PLACE_FILES     = flow/pre_place.tcl flow/post_place.tcl flow/regions.tcl flow/thread_regions.tcl flow/place_checks.tcl flow/scan_stitch.tcl flow/reserve.tcl flow/pre_detail_place.tcl flow/gate_copies.tcl flow/report_place.tcl flow/picture.tcl

# The netlist comes from synthesis, so the stock flow's own synthesis outputs
# are marked old and never rebuilt.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# $(call save_def,STAGE)
save_def = STAGE_DB=$(RESULTS)/$(1).odb STAGE_DEF=$(RESULTS)/$(1).def $(call layout_script,flow/save_def.tcl) \
  > $(LOGS)/$(1)_def.log

.PHONY: synth floorplan place early equiv check-floorplan

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(shell cat $(RTL_LIST) 2>/dev/null) $(RTL_LIST) $(FUNC_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_OUT)
	$(call synthesize,$(SYNTH_OUT),$(NUM_THREADS),$(RTL_LIST)) > $(SYNTH_OUT)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_OUT)/synth.log; exit 1)
	$(call synthesize,$(SYNTH_OUT)/units,$(NUM_THREADS),$(RTL_LIST) units) > $(SYNTH_OUT)/units.log 2>&1
	tclsh scripts/unit_cells.tcl $(SYNTH_OUT)/units/units.rpt | tee $(SYNTH_OUT)/units.txt

# ----------------------------------------------------------------------------
# Floorplan, pins, power grid and scan flops
# ----------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(FUNC_SDC) $(FLOORPLAN_FILES)
	mkdir -p $(RESULTS) $(LOGS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/2_* $(RESULTS)/3_*
	$(ORFS) do-1_synth do-floorplan
	@! grep -hE '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log \
	  || (echo "a constraint matches nothing"; rm -f $@; exit 1)
	$(call save_def,2_floorplan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(PLACED)

$(PLACED): $(RESULTS)/2_floorplan.odb $(PLACE_FILES)
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place
	$(call save_def,3_3_place_gp)
	$(call save_def,3_place)
	cp $(RESULTS)/3_place.def $@
	mkdir -p $(FLOW_OUT)/reports
	STAGE_DB=$(RESULTS)/3_place.odb REPORT_DIR=$(FLOW_OUT)/reports FUNC_SDC=$(FUNC_SDC) \
	  $(call layout_script,flow/report_place.tcl) > $(FLOW_OUT)/reports/report_place.log 2>&1 \
	  || (tail -20 $(FLOW_OUT)/reports/report_place.log; exit 1)
	PICTURE_DEF=$(abspath $@) PICTURE_PNG=$(abspath $(FLOW_OUT)/placed.png) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/reports/picture.log 2>&1

# ----------------------------------------------------------------------------
# Checks of the placed block
# ----------------------------------------------------------------------------

check-floorplan: $(PLACED)
	PLACED_DEF=$(PLACED) FLOW_CONFIG=$(FLOW_CONFIG) openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_OUT)/check_floorplan.log 2>&1 \
	  || (grep -E 'FAIL|Error' $(FLOW_OUT)/check_floorplan.log; exit 1)
	grep -E '^(core|bank|passthru|wait|scan|check_floorplan)' $(FLOW_OUT)/check_floorplan.log

early: $(PLACED)
	signoff run $(CONFIG) --early $(PLACED)

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
# EQUIV_STAGE=6_final proves the routed block with its spare cells, which
# are added after the clock tree.
EQUIV_STAGE ?= 3_place
EQUIV_DIR    = $(realpath $(FLOW_OUT))/equiv_$(EQUIV_STAGE)

equiv: $(if $(filter 6_final,$(EQUIV_STAGE)),$(FINAL_GDS),$(PLACED))
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call reference,$(EQUIV_DIR)/in/ref.v,$(RTL_LIST),$(NUM_THREADS)) > $(EQUIV_DIR)/ref.log 2>&1
	STAGE_DB=$(RESULTS)/$(EQUIV_STAGE).odb NETLIST_OUT=$(EQUIV_DIR)/in/net.v \
	  $(call layout_script,flow/write_netlist.tcl) > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_OUT)/stages $(EQUIV_DIR)/in/stages
	$(call prove_job,tools/equiv.yaml.in,$(EQUIV_DIR)/job.yaml)
	cd $(EQUIV_DIR) && $(call prove,job.yaml)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CTS_FILES   = flow/pre_cts.tcl flow/drop_unloaded.tcl flow/gate_places.tcl flow/sram_clock_off.tcl flow/post_cts.tcl flow/spares.tcl tools/estimate.tcl
ROUTE_FILES = flow/layers.tcl flow/grt_layers.tcl flow/post_grt.tcl tools/estimate.tcl
CLOCK_TREE  = $(RESULTS)/4_cts.def
GLOBAL      = $(RESULTS)/5_1_grt.def
ROUTED      = $(RESULTS)/5_route.def
FINAL_GDS   = $(RESULTS)/6_final.gds

.PHONY: cts grt route final gds signoff-run clock-report picture

cts: $(CLOCK_TREE)

$(CLOCK_TREE): $(PLACED) $(CTS_FILES)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-cts
	$(call save_def,4_cts)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow whose
# setup slack is within GRT_WNS_FLOOR (ns) of closure. An edge over its
# adjusted capacity that still has free tracks is left to the detailed
# router, which can use them; an edge short of real tracks stops the flow.
GRT_WNS_FLOOR ?= -0.10

grt: $(GLOBAL)

$(GLOBAL): $(CLOCK_TREE) $(ROUTE_FILES)
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(ORFS) do-5_1_grt
	@! sed -n '/^post_grt: full route/,$$p' $(LOGS)/5_1_grt.log | grep 'GRT-9010' | grep -v 'all have free tracks' \
	  || (echo "global route ends with overflow"; rm -f $(RESULTS)/5_1_grt.odb; exit 1)
	@sed -n '/^post_grt: full route/,$$p' $(LOGS)/5_1_grt.log | awk '/^wns max/ { wns = $$3 } \
	  END { if (wns == "" || wns < $(GRT_WNS_FLOOR)) { print "global route setup slack " wns " is below $(GRT_WNS_FLOOR)"; exit 1 } }' \
	  || (rm -f $(RESULTS)/5_1_grt.odb; exit 1)
	$(call save_def,5_1_grt)

route: $(ROUTED)

# After detailed routing, gates of drive 1 loaded near their limit are sized
# up and only their nets are routed again (flow/route_repair.tcl). The clock
# stages are then sized until the registers' spread at the slow corner's
# extraction is within CLOCK_BALANCE_SKEW (ns), or left as built where it is
# empty (flow/clock_balance.tcl). Only a level that runs the step depends on
# its script and rules.
CLOCK_BALANCE_SKEW ?= 0.125
CLOCK_RULES         = $(FLOW_OUT)/reports/rcx_slow.rules
BALANCE_FILES       = $(if $(CLOCK_BALANCE_SKEW),flow/clock_balance.tcl $(CLOCK_RULES))

$(ROUTED): $(GLOBAL) flow/decap.tcl flow/route_repair.tcl flow/parasitics.tcl $(BALANCE_FILES)
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/6_*
	$(ORFS) do-5_2_route
	mkdir -p $(FLOW_OUT)/reports
	STAGE_DB=$(RESULTS)/5_2_route.odb STAGE_SDC=$(RESULTS)/5_1_grt.sdc REPAIR_THREADS=$(LAYOUT_CORES) \
	  REPAIR_REPORTS=$(abspath $(FLOW_OUT)/reports) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  $(call layout_script,flow/route_repair.tcl) > $(FLOW_OUT)/reports/route_repair.log 2>&1 \
	  || (grep -E '^route_repair|ERROR|Error' $(FLOW_OUT)/reports/route_repair.log | tail -20; rm -f $(RESULTS)/5_2_route.odb; exit 1)
	grep '^route_repair' $(FLOW_OUT)/reports/route_repair.log
	$(if $(CLOCK_BALANCE_SKEW),STAGE_DB=$(RESULTS)/5_2_route.odb FUNC_SDC=$(FUNC_SDC) RCX_RULES=$(abspath $(CLOCK_RULES)) \
	  CLOCK_BALANCE_SKEW=$(CLOCK_BALANCE_SKEW) REPAIR_THREADS=$(LAYOUT_CORES) REPAIR_REPORTS=$(abspath $(FLOW_OUT)/reports) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(call layout_script,flow/clock_balance.tcl) > $(FLOW_OUT)/reports/clock_balance.log 2>&1 \
	  || (grep -E '^clock_balance|ERROR|Error' $(FLOW_OUT)/reports/clock_balance.log | tail -20; rm -f $(RESULTS)/5_2_route.odb; exit 1))
	$(if $(CLOCK_BALANCE_SKEW),grep -E '^clock_balance: (round|window|earliest|[0-9]+ clock)' $(FLOW_OUT)/reports/clock_balance.log)
	$(call save_def,5_2_route)
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call save_def,5_route)

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

final gds: $(FINAL_GDS)

$(FINAL_GDS): $(ROUTED) flow/final_rules.tcl flow/parasitics.tcl
	rm -f $(RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds

# Picture of the routed block, 3 um a pixel, for the README
picture: $(FINAL_GDS)
	PICTURE_DEF=$(RESULTS)/6_final.def PICTURE_PNG=$(abspath $(FLOW_OUT)/routed.png) PICTURE_RESOLUTION=3.0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_OUT)/reports/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# Clock tree and layer checks of the routed block
# ----------------------------------------------------------------------------

# The clock scripts extract the routed wires with the slow copy of the kit's
# rules that the views take (views.mk), as the sign-off command's slow
# corner reads them.
CLOCK_TARGETS ?= flow/clock_targets.tcl

$(FLOW_OUT)/reports/rcx_%.rules: flow/scale_rules.py
	mkdir -p $(@D)
	python3 flow/scale_rules.py $(KIT_RCX) $(RCX_SCALE_$*) $@

# The clock check runs at each corner of CLOCK_CORNERS, the slow one's log
# keeping the plain name. A miss still lets the groups and the layer check
# run.
CLOCK_CORNERS  ?= slow
CLOCK_RULES_slow = $(CLOCK_RULES)
CLOCK_RULES_typ  = $(KIT_RCX)
CLOCK_RULES_fast = $(FLOW_OUT)/reports/rcx_fast.rules
clock_log        = $(FLOW_OUT)/reports/check_clock_tree$(if $(filter-out slow,$(1)),_$(1)).log

clock-report: $(ROUTED) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_RULES_$(corner))) $(CLOCK_TARGETS)
	mkdir -p $(FLOW_OUT)/reports
	status=0; \
	$(foreach corner,$(CLOCK_CORNERS),ROUTED_DEF=$(ROUTED) RCX_RULES=$(CLOCK_RULES_$(corner)) CORNER=$(corner) \
	  FUNC_SDC=$(FUNC_SDC) CLOCK_TARGETS=$(CLOCK_TARGETS) \
	  openroad -no_init -exit scripts/check_clock_tree.tcl > $(call clock_log,$(corner)) 2>&1 || status=1; \
	grep -E '^(clock|leaf|sram|slots|check_clock_tree|FAIL)|Error' $(call clock_log,$(corner)); )\
	ROUTED_DEF=$(ROUTED) RCX_RULES=$(CLOCK_RULES) FUNC_SDC=$(FUNC_SDC) openroad -no_init -exit scripts/clock_groups.tcl \
	  > $(FLOW_OUT)/reports/clock_groups.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/reports/clock_groups.log; status=1; }; \
	grep -E '^(clock_groups|group)' $(FLOW_OUT)/reports/clock_groups.log; \
	ROUTED_DEF=$(ROUTED) openroad -no_init -exit scripts/check_macro_layers.tcl \
	  > $(FLOW_OUT)/reports/check_macro_layers.log 2>&1 || status=1; \
	grep -E '^(check_macro_layers|FAIL)|Error' $(FLOW_OUT)/reports/check_macro_layers.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the final block
# ----------------------------------------------------------------------------

signoff-run: $(FINAL_GDS)
	signoff run $(CONFIG)

# ----------------------------------------------------------------------------
# Cells that drive nothing
# ----------------------------------------------------------------------------

UNLOADED_DEF ?= $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(FINAL_GDS) ;

# $(call unloaded_cells,DEF,LOG)
unloaded_cells = ROUTED_DEF=$(1) openroad -no_init -exit scripts/check_unloaded_cells.tcl > $(2) 2>&1 \
  || (grep -E '^FAIL|Error' $(2); exit 1); \
  grep '^check_unloaded_cells' $(2)

.PHONY: unloaded-cells

unloaded-cells: $(UNLOADED_DEF)
	mkdir -p $(FLOW_OUT)/reports
	$(call unloaded_cells,$(UNLOADED_DEF),$(FLOW_OUT)/reports/check_unloaded_cells.log)
