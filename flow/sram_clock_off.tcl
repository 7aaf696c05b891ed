# ============================================================================
# sram_clock_off.tcl : SRAM clock pins off the net before the tree
# ============================================================================

# Left on the net, the SRAMs get a branch of their own from the tree builder,
# balanced against no register. Their clock pins leave the net here and join
# the register tree beside their capture registers once it is built.

set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    $iterm disconnect
    incr released
  }
}
puts "sram_clock_off: $released SRAM clock pins taken off the clock net"
