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
# whose clock, enable and test enable come from the same nets as its
# original's, through buffers and pairs of inverters alone, is the same gate,
# so its loads go back to the original here, and a copy fed otherwise stops
# the check. After the clock tree the two clock pins hang on different
# leaves of one tree.
proc source_net {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} break
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  if {$net eq "NULL"} {
    return [list NULL $inverted]
  }
  return [list [$net getName] $inverted]
}

set folded 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_copy_\d+$} [$copy getName] -> name]} continue
  if {![string match *gcp* [[$copy getMaster] getName]]} continue
  set original [$block findInst $name]
  if {$original eq "NULL"} {
    error "write_netlist: [$copy getName] has no original $name"
  }
  foreach pin {CLK GATE SCE} {
    if {[source_net [[$copy findITerm $pin] getNet]] ne [source_net [[$original findITerm $pin] getNet]]} {
      error "write_netlist: [$copy getName] takes its $pin from another net than $name"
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
