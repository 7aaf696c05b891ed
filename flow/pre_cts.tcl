# ============================================================================
# pre_cts.tcl : wire estimates, gates and SRAM clocks before the tree
# ============================================================================

source $::env(ESTIMATE_TCL)
if {[info exists ::env(DROP_UNLOADED)] && $::env(DROP_UNLOADED)} {
  source [file join [file dirname [info script]] drop_unloaded.tcl]
}
source [file join [file dirname [info script]] gate_places.tcl]
source [file join [file dirname [info script]] sram_clock_off.tcl]
