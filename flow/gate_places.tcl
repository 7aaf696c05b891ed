# ============================================================================
# gate_places.tcl : clock gates at the centre of their registers
# ============================================================================

# The placer puts a clock gate near its enable logic, often at one edge of
# the registers it clocks, and the tree builder then balances a lopsided
# branch below it. Each gate moves to the mean place of its registers before
# the tree is built. The pass-through gates stay in their region by the
# clock pin, at the root of their trunks.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach gate [$block getInsts] {
  if {![string match *gcp* [[$gate getMaster] getName]]} continue
  if {[string match u_passthru.* [$gate getName]]} continue
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "gate_places: [$gate getName] clocks no register"
  }
  lassign [$gate getLocation] old_x old_y
  set new_x [expr {round($x / $count)}]
  set new_y [expr {round($y / $count)}]
  $gate setLocation $new_x $new_y
  puts [format "gate_places: %s to (%.1f, %.1f) um, %d registers, moved %.0f um" [$gate getName] \
    [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $count \
    [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]]
  incr moved
}
detailed_placement
puts "gate_places: $moved clock gates placed"
