# ============================================================================
# eco_report.tcl : ECO cells, scan chains and clock leaves
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells against the base
# ----------------------------------------------------------------------------

# The base is read from its DEF as text, since one session holds one design.
set base {}
set channel [open $::env(BASE_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master status x y orient]} {
    dict set base $name [list $master $x $y $orient]
  }
}
close $channel
if {![dict size $base]} {
  puts "FAIL eco_report: no placed components read from $::env(BASE_DEF)"
  exit 1
}

proc kind {master} {
  return [expr {[string match sg13g2_fill* $master] ? "fill" : "cells"}]
}

# Orientations as the database and as DEF name them
set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# A base cell that keeps its name but takes a master of another function is
# a new cell at that place, so it is counted with the added cells. A master
# of the same function at another drive strength is a resize.
proc function_of {master} {
  return [regsub {_[0-9]+$} $master ""]
}

set counts {}
foreach kind {cells fill} {
  foreach figure {added removed resized refunctioned moved} {
    dict set counts $kind,$figure 0
  }
}
set added_names {}
set refunctioned_names {}
set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [kind $master]
  dict set seen $name 1
  if {![dict exists $base $name]} {
    dict incr counts $kind,added
    lappend added_names $name
    continue
  }
  lassign [dict get $base $name] old_master x y orient
  if {[function_of $old_master] ne [function_of $master]} {
    dict incr counts $kind,refunctioned
    lappend refunctioned_names "$name $old_master $master"
  } elseif {$old_master ne $master} {
    dict incr counts $kind,resized
  }
  lassign [$inst getLocation] px py
  if {$px != $x || $py != $y || [dict get $orients [$inst getOrient]] ne $orient} {
    dict incr counts $kind,moved
  }
}
dict for {name entry} $base {
  if {![dict exists $seen $name]} {
    set kind [kind [lindex $entry 0]]
    dict incr counts $kind,removed
  }
}
foreach kind {cells fill} {
  puts [format "eco_report: %-5s new %4d, reused with another function %4d, resized %4d, moved %4d, removed %4d" $kind \
    [dict get $counts $kind,added] [dict get $counts $kind,refunctioned] [dict get $counts $kind,resized] \
    [dict get $counts $kind,moved] [dict get $counts $kind,removed]]
}
foreach entry $refunctioned_names {
  puts "eco_report: reused with another function: $entry"
}
set budget [expr {[dict get $counts cells,added] + [dict get $counts cells,refunctioned] + [dict get $counts cells,moved]}]
puts "eco_report: cells new, reused with another function or moved: $budget (limit 200)"
if {$budget > 200} {
  puts "FAIL eco_report: $budget cells new, reused with another function or moved, over the limit of 200"
  set cell_limit_missed 1
} else {
  set cell_limit_missed 0
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc cell_is {inst pattern} {
  return [regexp $pattern [[$inst getMaster] getName]]
}

proc scan_next {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {[cell_is $inst {^sg13g2_(buf|inv|dlygate)}]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[llength [set next [scan_next $net]]] == 1} {
    incr length
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  lappend lengths $length
}
puts "eco_report: chain lengths $lengths"

# ----------------------------------------------------------------------------
# Leaves of the added flops
# ----------------------------------------------------------------------------

# Used spare flops are judged like added ones.
set flops $added_names
set spares_used 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {[cell_is $inst {antenna}] && [[$inst findITerm A] getNet] ne "NULL"} {
    set used 1
  }
  if {$used && ![string match spare_tie_* [$inst getName]]} {
    incr spares_used
    if {[cell_is $inst {^sg13g2_sdf}]} {
      lappend flops [$inst getName]
    }
  }
}
puts "eco_report: spares connected $spares_used"

set failed 0
foreach name $flops {
  set inst [$block findInst $name]
  if {![cell_is $inst {^sg13g2_sdf}]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![cell_is [$iterm getInst] {antenna}]} {
      incr sinks
    }
  }
  set buffer [$driver getInst]
  set from [$buffer getBBox]
  set to   [$inst getBBox]
  set distance [expr {hypot(([$from xMin] + [$from xMax] - [$to xMin] - [$to xMax]) / 2.0,
                            ([$from yMin] + [$from yMax] - [$to yMin] - [$to yMax]) / 2.0) / $dbu}]
  set added_buffer [expr {![dict exists $base [$buffer getName]]}]
  puts [format "eco_report: flop %s on %s (%s), %d sinks, %.1f um" $name [$net getName] [$buffer getName] $sinks $distance]
  if {$sinks > 8 || $distance > 100.0 || $added_buffer} {
    puts "FAIL eco_report: $name is on a leaf that is new, over 8 sinks or over 100 um away"
    set failed 1
  }
}
if {$failed || $cell_limit_missed} {
  exit 1
}
puts "eco_report: PASS (cell limit, new and used spare flops on existing leaves within 100 um)"
