# ============================================================================
# drop_unloaded.tcl : repair buffers left driving nothing
# ============================================================================

# Timing-driven global placement can leave a rebuffering inverter whose load
# was taken over by another buffer. In the compact derivative and in the
# base one of them stayed unloaded to the final block (runs compact-2 and
# regfix-3), so there it is removed with its empty output net before the
# clock tree, and again for any buffer that only fed it (DROP_UNLOADED).
# Removed before legalization instead, it moved the placement and the tree
# (run compact-3).
set block [ord::get_db_block]
set dropped 0
for {set found 1} {$found} {} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set outputs {}
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lappend outputs $net
      incr loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads} continue
    puts "drop_unloaded: [$inst getName] ([[$inst getMaster] getName]) drives nothing, removed"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr dropped
    set found 1
  }
}
puts "drop_unloaded: $dropped cells removed"
