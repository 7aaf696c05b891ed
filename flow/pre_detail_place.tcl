# ============================================================================
# pre_detail_place.tcl : spare cells and bank-port room before legalization
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] reserve.tcl]
