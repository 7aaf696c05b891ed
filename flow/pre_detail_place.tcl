# ============================================================================
# pre_detail_place.tcl : strips and clock gate copies before legalization
# ============================================================================

source [file join [file dirname [info script]] reserve.tcl]
if {[info exists ::env(GATE_COPY_SPAN)] && $::env(GATE_COPY_SPAN) ne ""} {
  source [file join [file dirname [info script]] gate_copies.tcl]
}
