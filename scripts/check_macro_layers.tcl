# ============================================================================
# check_macro_layers.tcl : only Metal5 signal wires over the macros
# ============================================================================
#
# ROUTED_DEF=build/flow/orfs/results/ihp-sg13g2/mru/base/5_route.def \
#   openroad -no_init -exit scripts/check_macro_layers.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/lef/$master.lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set below {Metal1 Metal2 Metal3 Metal4}

# The pin edge of each macro stays open for 1 um, where wires reach the pins.
set pin_margin [expr {round(1.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Macro areas closed to the lower layers
# ----------------------------------------------------------------------------

set areas {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $y1}]
    incr pins
  }
  if {$pins && $pin_y / $pins < ($y2 - $y1) / 2} {
    set y1 [expr {$y1 + $pin_margin}]
  } else {
    set y2 [expr {$y2 - $pin_margin}]
  }
  lappend areas [list [$inst getName] $x1 $y1 $x2 $y2]
}

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set step  [odb::dbWirePathShape]
set wires 0
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wires
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $below} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      foreach area $areas {
        lassign $area macro mx1 my1 mx2 my2
        if {$x1 < $mx2 && $x2 > $mx1 && $y1 < $my2 && $y2 > $my1} {
          dict lappend crossings $macro "[$net getName] on $layer at ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}])"
        }
      }
    }
  }
}

if {$wires == 0} {
  puts "FAIL the DEF holds no signal wires"
  puts "check_macro_layers: 1 faults"
  exit 1
}
if {[dict size $crossings]} {
  set count 0
  dict for {macro found} $crossings {
    foreach text [lrange $found 0 9] {
      puts "FAIL $macro: $text"
    }
    incr count [llength $found]
  }
  puts "check_macro_layers: $count wires below Metal5 over macros"
  exit 1
}
puts "check_macro_layers: PASS, $wires routed signal nets, [llength $areas] macros, none crossed below Metal5"
