# ============================================================================
# write_netlist.tcl : netlist of a stage for the equivalence check
# ============================================================================

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so both designs are compared without them.
read_db $::env(STAGE_DB)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
