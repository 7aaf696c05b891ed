# ============================================================================
# pre_cts.tcl : wire estimates, gates and SRAM clocks before the tree
# ============================================================================

source $::env(ESTIMATE_TCL)
source [file join [file dirname [info script]] gate_places.tcl]
source [file join [file dirname [info script]] sram_clock_off.tcl]
