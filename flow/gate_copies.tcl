# ============================================================================
# gate_copies.tcl : copies of clock gates whose registers lie far apart
# ============================================================================

# A gate whose loads span more than GATE_COPY_SPAN (um, 5th to 95th
# percentile) along either axis heads a branch that the tree builder runs
# across that span below the gate, and that branch set the insertion. Such a
# gate gets copies, one for each further slice of the span along its longer
# axis, each with an equal share of the loads. Gates inside other gates go
# first, so that their copies are shared out with the outer gate's loads.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set limit [expr {$::env(GATE_COPY_SPAN) * $dbu}]

proc gate_depth {gate} {
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      incr depth
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
    }
  }
  return $depth
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc percentile_span {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  return [expr {[lindex $values [expr {int(0.95 * ($count - 1))}]] - [lindex $values [expr {int(0.05 * ($count - 1))}]]}]
}

# Gates, innermost first
set gates {}
foreach inst [$block getInsts] {
  if {![string match *gcp* [[$inst getMaster] getName]]} continue
  if {[string match u_passthru.* [$inst getName]]} continue
  lappend gates [list [gate_depth $inst] $inst]
}

set added 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  set gate  [lindex $entry 1]
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [centre [$iterm getInst]] [list $iterm]]
    }
  }
  if {[llength $loads] < 2} continue
  set span_x [percentile_span [lmap load $loads { lindex $load 0 }]]
  set span_y [percentile_span [lmap load $loads { lindex $load 1 }]]
  set axis   [expr {$span_x >= $span_y ? 0 : 1}]
  set span   [expr {max($span_x, $span_y)}]
  if {$span <= $limit} continue

  set slices [expr {int(ceil(double($span) / $limit))}]
  set loads  [lsort -integer -index $axis $loads]
  set share  [expr {int(ceil([llength $loads] / double($slices)))}]
  for {set slice 1} {$slice < $slices} {incr slice} {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$slice]
    set net  [odb::dbNet_create $block [$gate getName]_copy_$slice.gclk]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set part [lrange $loads [expr {$slice * $share}] [expr {($slice + 1) * $share - 1}]]
    foreach load $part {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $part { lindex $load 0 }]] / double([llength $part]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $part { lindex $load 1 }]] / double([llength $part]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr added
    puts [format "gate_copies: %s takes %d of %d loads, span %.0f um" [$copy getName] [llength $part] [llength $loads] [expr {$span / double($dbu)}]]
  }
}
global_connect
puts "gate_copies: $added copies"
