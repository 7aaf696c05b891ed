# ============================================================================
# config.mk : layout settings of the reconstruction unit
# ============================================================================

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS    = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = mru
export DESIGN_NICKNAME        = mru
export PLATFORM               = ihp-sg13g2
export SDC_FILE               = $(ROOT_DIR)/constraints/mru_func.sdc

# ----------------------------------------------------------------------------
# Views and corners
# ----------------------------------------------------------------------------

export CORNERS                = slow fast
export ADDITIONAL_LEFS        = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS         = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
export SLOW_LIB_FILES         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                                $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES         = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                                $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES          = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                                $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES              = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 2145.60 x 1428.84 um (4470 sites by 378 rows), 15 um inside the die.
# It holds the scan netlist's cells and the macros at 50.0% (see the
# specification's floorplan section).
export DIE_AREA               = 0 0 2176.32 1459.08
export CORE_AREA              = 15.36 15.12 2160.96 1443.96
export LOAD_ADDITIONAL_FILES  = 0
export MAKE_TRACKS            = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/layers.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/rows.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/keepouts.tcl
export REMOVE_ABC_BUFFERS     = 1
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The union unit and sequencer form the densest part of the centre band. At
# a target density of 0.50 on the 50% core the tightest global-route area
# there was 114% of what detailed routing can fill, and 101% at 0.42.
export PLACE_DENSITY          = 0.42
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CLUSTER_FLOPS          = 0
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/pre_detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves of 6 sinks leave 2 of the Liberty's 8 free for revision B's flops.
export CTS_CLUSTER_SIZE       = 6
export CTS_CLUSTER_DIAMETER   = 60

# The skew bound and the balancing without regard to timing are options of
# the layout tool (tools/tools.mk).
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                $(LAYOUT_CTS_OPTIONS)
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl

# Timing-driven placement left an inverter driving nothing, which stayed to
# the final block (run regfix-3), so it is removed before the clock tree.
export DROP_UNLOADED          = 1

# The stages from clk_px to the tree's first branch take the largest drive.
export CLOCK_TRUNK_SIZING     = 1

# A clock gate whose registers lie more than 700 um apart (about a third of
# the core width) gets a copy for each further 700 um, so that the builder
# does not run one branch across the core below it (run regfix-2).
export GATE_COPY_SPAN         = 700

export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export BLOCK_SDC              = $(SDC_FILE)

# Port budgets follow the tree, so timing is repaired only once the
# constraints are read again behind it.
export SKIP_CTS_REPAIR_TIMING = 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold into the SRAMs needs margin beyond the estimate of the routed wires.
export HOLD_SLACK_MARGIN      = 0.10

# Revision B's guard, built on spares of the smallest drive, adds up to
# 1.8 ns ahead of the grants, which also reach the wait counters in the IO
# column. Setup repair keeps that much margin on every path.
export SETUP_SLACK_MARGIN     = 1.8

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/decap.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Decap cells go in before detailed routing (flow/decap.tcl), so the filler
# step places plain fill only.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Extraction of the slow corner for the final report (flow/final_rules.tcl)
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final_rules.tcl
