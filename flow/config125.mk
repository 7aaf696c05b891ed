# ============================================================================
# config125.mk : layout settings of the 125 MHz grade
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export SDC_FILE               = $(ROOT_DIR)/constraints/mru125_func.sdc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each thread keeps its own longest wait in the RTL, so the wait counters
# need no placement boxes.
export THREAD_REGIONS         = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The sort memory's read takes 7.74 ns with the derate, so its clock pin is
# hung on the tree ahead of its capture registers. The lead is asked of the
# placement estimate after the tree, which reads the deep register leaves
# about a third faster than routed, so 0.6 ns there gave 0.92 ns routed.
export SRAM_CLOCK_LEAD        = RM_IHPSG13_1P_1024x64_c2_bm_bist 0.6

# The grade's later repairs remove the inverters that placement leaves
# driving nothing, and its tree was judged without the removal (run
# regfix-2).
export DROP_UNLOADED          = 0

# The east pass-through stage's clock gate is held with its registers. Left
# by the clock pin, its 2 mm gated branch was the tree's latest (run
# regfix-2).
export PASSTHRU_GATES_WITH_STAGES = 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The guard is in the RTL, so setup repair keeps only the margin for the
# spread between placement estimates and routed extraction.
export SETUP_SLACK_MARGIN     = 0.3
