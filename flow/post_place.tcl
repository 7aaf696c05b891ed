# ============================================================================
# post_place.tcl : wait counters beside their threads, then scan chains
# ============================================================================

# The 125 MHz grade keeps each thread's longest wait beside the thread, so
# its counters need no boxes (THREAD_REGIONS = 0).
if {![info exists ::env(THREAD_REGIONS)] || $::env(THREAD_REGIONS)} {
  source [file join [file dirname [info script]] thread_regions.tcl]
}
source [file join [file dirname [info script]] scan_stitch.tcl]
