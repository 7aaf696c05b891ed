# ============================================================================
# post_place.tcl : wait counters beside their threads, then scan chains
# ============================================================================

source [file join [file dirname [info script]] thread_regions.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
