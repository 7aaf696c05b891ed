# ============================================================================
# config_compact.mk : layout settings of the compact derivative
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core of 1935.36 x 1179.36 um (4032 sites by 312 rows), 15 um inside the
# die of 2,378,170 um2. It holds the scan netlist's cells and the macros at
# 67.2% (see the specification's section on the derivative).
export DIE_AREA               = 0 0 1966.08 1209.60
export CORE_AREA              = 15.36 15.12 1950.72 1194.48
export FLOORPLAN_UTILIZATION  = 67.2
export FLOORPLAN_ASPECT       = 1.55 1.70

# Bank channels of 40 um leave an IO column of 148.80 um, and bank-port
# strips of 100 um leave the sorter 123.25 um between the sort and histogram
# memories' pins.
export MACRO_CHANNEL          = 40.0
export BANK_PORT_STRIP        = 100.0
export PIN_ORDER              = $(FLOW_DIR)/pin_order_compact.tsv

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Standard cells fill 43% of the core outside the macros.
export PLACE_DENSITY          = 0.55

# The east pass-through stage's clock gate is held with its registers, so
# the ungated tree carries the clock to the east pin column.
export PASSTHRU_GATES_WITH_STAGES = 1

# The four threads stand within 100 um of each other, so their wait counters'
# boxes overlap and guide global placement only.
export THREAD_REGIONS_DROP    = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The derivative's narrower core met its targets without clock gate copies,
# and with copies the insertion missed its target (run regfix-2).
export GATE_COPY_SPAN         =

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The guard is in the RTL. Setup repair keeps the spread between the repair
# estimates and the routed extraction, and the hop check holds cycle 1 to
# its 1.5 ns reserve.
export SETUP_SLACK_MARGIN     = 0.3
