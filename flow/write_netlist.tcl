# ============================================================================
# write_netlist.tcl : netlist of a stage for the equivalence check
# ============================================================================

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so both designs are compared without them.
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# The checker pairs no copy of a clock gate with the RTL's one gate. A copy
# that takes the same clock, enable and test enable nets as its original is
# the same gate, so its loads go back to the original here, and a copy on
# any other net stops the check.
set folded 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_copy_\d+$} [$copy getName] -> name]} continue
  if {![string match *gcp* [[$copy getMaster] getName]]} continue
  set original [$block findInst $name]
  if {$original eq "NULL"} {
    error "write_netlist: [$copy getName] has no original $name"
  }
  foreach pin {CLK GATE SCE} {
    if {[[$copy findITerm $pin] getNet] ne [[$original findITerm $pin] getNet]} {
      error "write_netlist: [$copy getName] takes another $pin net than $name"
    }
  }
  set target [[$original findITerm GCLK] getNet]
  set net    [[$copy findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $copy} continue
    $iterm disconnect
    $iterm connect $target
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $net
  incr folded
}
puts "write_netlist: $folded clock gate copies folded into their originals"
write_verilog $::env(NETLIST_OUT)
