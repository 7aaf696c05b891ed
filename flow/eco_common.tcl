# ============================================================================
# eco_common.tcl : procedures shared by the ECO stage's steps
# ============================================================================

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

proc cell_class {master} {
  switch -regexp -- $master {
    {^RM_IHPSG13_}                 { return macro }
    {^sg13g2_s?df}                 { return flop }
    {gcp}                          { return gate }
    {^sg13g2_tiehi}                { return high }
    {^sg13g2_tielo}                { return low }
    {^sg13g2_(buf|dlygate)}        { return buffer }
    {^sg13g2_inv_}                 { return inverter }
    {^sg13g2_(antenna|fill|decap)} { return physical }
    default                        { return logic }
  }
}

proc location {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    lassign $point px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $iterm
        } elseif {[cell_class [[$inst getMaster] getName]] in {buffer inverter}} {
          set output [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match *gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Clock gates between a clock net and its port
proc clock_gates {net} {
  set gates {}
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set gated [string match *gcp* [[$inst getMaster] getName]]
    if {$gated} {
      lappend gates [$inst getName]
    }
    set net [[$inst findITerm [expr {$gated ? "CLK" : "A"}]] getNet]
  }
  return $gates
}
