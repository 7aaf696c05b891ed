# ============================================================================
# check_floorplan.tcl : placed block against the floorplan and scan targets
# ============================================================================
#
# PLACED_DEF=build/flow/placed.def openroad -no_init -exit scripts/check_floorplan.tcl
#
# FLOW_CONFIG names a level's layout settings, whose floorplan targets then
# replace those of flow/config.mk.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set node_master RM_IHPSG13_1P_512x32_c2_bm_bist
set sort_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set hist_master RM_IHPSG13_2P_256x16_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master [list $node_master $sort_master $hist_master] {
  read_lef $sram/lef/$master.lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set faults {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc fault {text} {
  global faults
  lappend faults $text
}

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# A floorplan target of the level, else of flow/config.mk, else the default
proc target {name default} {
  set flow_dir [file join [file dirname [info script]] .. flow]
  set files [list $flow_dir/config.mk]
  if {[info exists ::env(FLOW_CONFIG)]} {
    set files [linsert $files 0 $::env(FLOW_CONFIG)]
  }
  foreach file $files {
    set value [setting $file $name]
    if {$value ne ""} {
      return $value
    }
  }
  return $default
}

# ----------------------------------------------------------------------------
# Placed input only
# ----------------------------------------------------------------------------

# A DEF of a later stage is refused, because the check would report false
# faults on it. The chain trace passes plain buffers only, while the clock
# tree stage puts delay cells and inverter pairs on scan nets, and the final
# DEF is written without the routing blockages that the router kept.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

set clock_drivers {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match *gcp* [[[$driver getInst] getMaster] getName]]} {
      dict set clock_drivers [[$driver getInst] getName] 1
    }
  }
}

if {$routed_nets || [dict size $clock_drivers] || $unplaced} {
  puts "Error: check_floorplan judges a placed DEF only, and $::env(PLACED_DEF) holds\
    $routed_nets routed signal nets, [dict size $clock_drivers] cells other than clock gates\
    driving clock pins and $unplaced unplaced cells"
  exit 1
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core_width  [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$core_width / $core_height}]
lassign [target FLOORPLAN_ASPECT {1.4 1.6}] aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fault [format "core aspect %.2f is outside %.2f to %.2f" $aspect $aspect_low $aspect_high]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  # Spare cells and their ties (spare_*) count in the utilization, and are
  # also given apart, since the plan sized the core without them.
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# Each level is sized at its own starting utilization, held within 5 points.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set planned [target FLOORPLAN_UTILIZATION 50.0]
if {abs($utilization - $planned) > 5.0} {
  fault [format "utilization %.1f%% is outside %.1f%% to %.1f%%" $utilization [expr {$planned - 5.0}] [expr {$planned + 5.0}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set banks {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq $node_master} {
    if {![regexp {bank\D*(\d+)} $name -> bank]} {
      fault "no bank number in $name"
      continue
    }
    dict set banks $bank $inst
    if {$bank < 4 && ([$inst getOrient] ne "R0" || [$box yMax] != [$core yMax])} {
      fault "bank $bank must be R0 and flush with the north core edge"
    }
    if {$bank >= 4 && ([$inst getOrient] ne "MX" || [$box yMin] != [$core yMin])} {
      fault "bank $bank must be MX and flush with the south core edge"
    }
  } elseif {$master eq $sort_master} {
    set sort $inst
  } elseif {$master eq $hist_master} {
    set hist $inst
  }
}
if {[dict size $banks] != 8} {
  fault "[dict size $banks] node banks found, 8 expected"
} else {
  for {set bank 0} {$bank < 4} {incr bank} {
    set north [[dict get $banks $bank] getBBox]
    set south [[dict get $banks [expr {$bank + 4}]] getBBox]
    if {[$north xMin] != [$south xMin]} {
      fault "banks $bank and [expr {$bank + 4}] do not face each other"
    }
    if {$bank < 3} {
      set east [[dict get $banks [expr {$bank + 1}]] getBBox]
      set channel [um [expr {[$east xMin] - [$north xMax]}]]
      if {$channel < 40.0} {
        fault [format "channel of %.1f um between banks %d and %d" $channel $bank [expr {$bank + 1}]]
      }
    }
  }
}
if {![info exists sort] || ![info exists hist]} {
  fault "sort or histogram memory missing"
} else {
  set sort_box [$sort getBBox]
  set hist_box [$hist getBBox]
  set west [[dict get $banks 0] getBBox]
  if {[$sort getOrient] ne "R0" || [$hist getOrient] ne "MX" || [$sort_box yMin] <= [$hist_box yMax]} {
    fault "sort and histogram memories must face each other, sort R0 above histogram MX"
  }
  if {[$sort_box xMin] != [$west xMin] || [$hist_box xMin] != [$west xMin]} {
    fault "sort and histogram memories must stand at the west end of the centre band"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round(10.0 * $dbu)}]
set macro_boxes [lmap inst $macros { $inst getBBox }]
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro_box $macro_boxes {
    if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
        [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
      fault "[$inst getName] lies inside the 10 um keep-out of a macro"
      break
    }
  }
}

set blocked {}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL"} {
    dict incr blocked [$layer getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  if {![dict exists $blocked $layer] || [dict get $blocked $layer] < [llength $macros]} {
    fault "no routing blockage on $layer over every macro"
  }
}

# ----------------------------------------------------------------------------
# Power grid over the macros
# ----------------------------------------------------------------------------

# Each Metal5 track over a macro is taken if a minimum wire on it would come
# within spacing of a supply strap.
set pitch [expr {round(0.42 * $dbu)}]
set reach [expr {round((0.10 + 0.21) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
        if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
        if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} continue
        lappend straps [list [$wire yMin] [$wire yMax]]
      }
    }
  }
  set tracks 0
  set taken 0
  for {set y [expr {[$box yMin] + $pitch / 2}]} {$y < [$box yMax]} {incr y $pitch} {
    incr tracks
    foreach strap $straps {
      if {$y + $reach > [lindex $strap 0] && $y - $reach < [lindex $strap 1]} {
        incr taken
        break
      }
    }
  }
  if {![llength $straps]} {
    fault "no Metal5 supply straps over [$inst getName]"
  } elseif {$taken > 0.25 * $tracks} {
    fault [format "supply straps take %d of %d Metal5 tracks over %s" $taken $tracks [$inst getName]]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        fault "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[lindex [$bpin getBoxes] 0] getTechLayer]]
  }
  return {}
}

set table [open [file join [file dirname [info script]] .. flow [file tail [target PIN_ORDER pin_order.tsv]]]]
set rows [split [read $table] \n]
close $table
set named 0
foreach line $rows {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [lassign $line edge layer centre pitch]
  set previous ""
  foreach word $words {
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $word -> base first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      set names {}
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } else {
      set names [list $word]
    }
    foreach name $names {
      if {$name eq "-"} continue
      incr named
      set place [pin_place $name]
      if {![llength $place]} {
        fault "pin $name is not placed"
        continue
      }
      lassign $place x y
      set side [dict get {west xMin east xMax south yMin north yMax} $edge]
      set along [expr {$edge in {west east} ? $y : $x}]
      set at [expr {$edge in {west east} ? $x : $y}]
      if {abs($at - [$die $side]) > 2 * $dbu} {
        fault "pin $name is not on the $edge edge"
      }
      if {$previous ne "" && $along <= $previous} {
        fault "pin $name is out of order on the $edge edge"
      }
      set previous $along
      dict set places $name $along
    }
  }
}
if {$named != [llength [$block getBTerms]] - [llength [lsearch -all -inline -regexp [lmap b [$block getBTerms] { $b getSigType }] {POWER|GROUND}]]} {
  fault "the pin-order table does not name every signal pin"
}
for {set bit 0} {$bit < 128} {incr bit} {
  if {[dict get $places "pt_in_data\[$bit\]"] != [dict get $places "pt_out_data\[$bit\]"]} {
    fault "pt_in_data\[$bit\] and pt_out_data\[$bit\] are not level"
    break
  }
}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
if {abs([dict get $places clk_px] - $middle) > 20 * $dbu} {
  fault "clk_px is not at mid-height on the west edge"
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
set handle [open $flow_dir/layers.tcl]
set layers [read $handle]
close $handle
if {![regexp {set_routing_layers -signal Metal2-Metal5} $layers]} {
  fault "signal routing is not held to Metal2 to Metal5"
}
set cluster [setting $flow_dir/config.mk CTS_CLUSTER_SIZE]
if {$cluster eq "" || $cluster > 6} {
  fault "CTS_CLUSTER_SIZE must hold clock leaves to 6 sinks, for revision B's free slots"
}

# ----------------------------------------------------------------------------
# Bank-port strips
# ----------------------------------------------------------------------------

set strip [expr {round([target BANK_PORT_STRIP 130.0] * $dbu)}]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if {$bank < 4} {
    set region [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [expr {[$box yMin] - $halo}]]
  } else {
    set region [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $strip}]]
  }
  lassign $region x1 y1 x2 y2
  set area 0.0
  foreach cell $cells {
    lassign [$cell getLocation] x y
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set master [$cell getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set density [expr {100.0 * $area / ([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]])}]
  dict set densities $bank $density
  if {$density >= 60.0} {
    fault [format "bank-port strip of bank %d is %.1f%% full" $bank $density]
  }
}

# ----------------------------------------------------------------------------
# Pass-through stages
# ----------------------------------------------------------------------------

# Each stage register lies within 150 um of the pin it takes from or drives.
set farthest 0.0
set staged 0
foreach cell $cells {
  if {![regexp {^u_passthru\.(first|pt_out)_(data|tag|valid)(?:\\\[(\d+)\\\])?} [$cell getName] -> stage field bit]} continue
  if {[$cell findITerm CLK] eq "NULL"} continue
  set port [expr {$stage eq "first" ? "pt_in_$field" : "pt_out_$field"}]
  if {$bit ne ""} {
    append port "\[$bit\]"
  }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fault "no pin $port for [$cell getName]"
    continue
  }
  set pin [$bterm getBBox]
  set box [$cell getBBox]
  set distance [um [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) +
                          abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
  set farthest [expr {max($farthest, $distance)}]
  incr staged
  if {$distance > 150.0} {
    fault [format "%s is %.0f um from pin %s" [$cell getName] $distance $port]
  }
}
if {$staged != 274} {
  fault "$staged pass-through stage registers found, 274 expected"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *gcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match *buf* $master] || [string match *inv* $master]} {
      set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# The next scan flop or scan output on a net, through buffers.
proc scan_load {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {[string match sg13g2_buf* [[$inst getMaster] getName]] && $pin eq "A"} {
        lappend next [[$inst findITerm X] getNet]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach buffered $next {
      set load [scan_load $buffered]
      if {[llength $load]} {
        return $load
      }
    }
    break
  }
  return {}
}

# Spare flops (spare_*) stay out of the chains until a metal-only change
# uses them.
set plain 0
set spare_flops 0
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    incr plain
  } elseif {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* $master]} {
    incr spare_flops
  } elseif {[string match sg13g2_sdf* $master]} {
    dict set scan_flops [$inst getName] 0
    if {[[[$inst findITerm SCE] getNet] getName] eq ""} {
      fault "[$inst getName] has no scan enable"
    }
  }
}
if {$plain} {
  fault "$plain flops are not scan flops"
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set domain [expr {$chain == 7 ? "clk_cfg" : "clk_px"}]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set load [scan_load $net]
    if {![llength $load]} {
      fault "chain $chain is open after $length flops"
      break
    }
    lassign $load kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        fault "chain $chain ends at $target"
      }
      break
    }
    set name [$target getName]
    if {[dict get $scan_flops $name]} {
      fault "$name is in two chains"
      break
    }
    dict set scan_flops $name 1
    if {[clock_root [[$target findITerm CLK] getNet]] ne $domain} {
      fault "$name in chain $chain is not on $domain"
    }
    set last $name
    incr length
    set net [[$target findITerm Q] getNet]
  }
  if {[regexp {\.meta\y} $last]} {
    fault "chain $chain ends on the synchronizer stage $last"
  }
  dict set lengths $chain $length
  incr chained $length
}
if {$chained != [dict size $scan_flops]} {
  fault "[expr {[dict size $scan_flops] - $chained}] scan flops are in no chain"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "core %.2f x %.2f um, aspect %.2f, utilization %.1f%%, of which %d spare and spare tie cells %.1f um2 (%.2f%%)" \
  $core_width $core_height $aspect $utilization $spare_count $spare_area [expr {100.0 * $spare_area / ($core_width * $core_height)}]]
puts "bank-port strips: [join [lmap {bank density} $densities { format "%d %.1f%%" $bank $density }] {, }]"
puts [format "passthru: %d stage registers, farthest %.0f um from its pin" $staged $farthest]
puts "scan chains: [join [lmap {chain length} $lengths { format "%d:%d" $chain $length }] { }], $spare_flops spare flops left out"
if {[llength $faults]} {
  foreach text [lrange $faults 0 49] {
    puts "FAIL $text"
  }
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: PASS"
