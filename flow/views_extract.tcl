# ============================================================================
# views_extract.tcl : parasitics of a routed database at one corner
# ============================================================================

read_db $::env(VIEWS_DB)
# The technology LEF's via resistance, which sign-off takes
source [file join [file dirname [info script]] parasitics.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
