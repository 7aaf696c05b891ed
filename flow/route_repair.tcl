# ============================================================================
# route_repair.tcl : gates of drive 1 near their load limit, on the routes
# ============================================================================

# A gate of drive 1 carries 300 fF at most in the kit's slow Liberty. The
# estimates before detailed routing miss long nets in the crowded engine by
# half: one repair buffer of drive 1 on a 1,300 um net had 194.9 fF on the
# global routes and read 299.9 fF at sign-off, and 306.7 fF once revision
# B's route had moved the net (run rev-b-1). This step reads the detailed
# routes as sign-off reads them at the slow corner, sizes every logic gate
# of drive 1 loaded over 270 fF (90% of its limit) up to drive 2, legalises
# the placement, and routes again only the nets whose pins changed or moved.
# The clock nets keep their wires.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set limit    0.300
set share    0.90
# Sign-off's slow corner takes the kit's nominal capacitance times 1.12
# (flow/final_rules.tcl).
set scale    1.12

read_db $::env(STAGE_DB)
set_thread_count $::env(REPAIR_THREADS)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_path $::env(REPAIR_REPORTS)/route_repair.spef
write_spef $spef_path
read_spef $spef_path

set block [ord::get_db_block]
set found {}
foreach inst [get_cells -filter "ref_name =~ sg13g2_*_1"] {
  if {[get_property $inst is_sequential]} continue
  set name [get_full_name $inst]
  if {[string match spare_* $name]} continue
  set master [get_property $inst ref_name]
  if {[string match *gcp* $master]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set load [expr {[get_property $net capacitance] * $scale}]
    if {$load > $share * $limit} {
      set stronger [regsub {_1$} $master _2]
      if {[get_lib_cells -quiet $stronger] eq ""} {
        error "route_repair: $name ($master) drives [format %.1f [expr {$load * 1000}]] fF and has no drive 2"
      }
      lappend found [list $name $stronger $load]
    }
  }
}

if {![llength $found]} {
  puts "route_repair: no gate of drive 1 is loaded over [expr {round($share * $limit * 1000)}] fF; the routes stay"
  exit 0
}

# Places before the change, so that every net of a cell that moves is
# routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
source [file join [file dirname [info script]] layers.tcl]
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental
foreach entry $found {
  lassign $entry name stronger load
  set inst [$block findInst $name]
  puts [format "route_repair: %s (%s) drives %.1f fF; sized to %s" $name [[$inst getMaster] getName] \
    [expr {$load * 1000}] $stronger]
  replace_cell [get_cells $name] [lindex [get_lib_cells $stronger] 0]
}
# Every other cell is locked, so that only the sized gates move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -index 0 $found [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [expr {[lsearch -exact -index 0 $found $name] >= 0}]
  if {!$changed && [dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  if {!$changed} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    error "route_repair: legalisation moved a pin of clock net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair: [llength $found] gates sized up, $moved other cells moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPAIR_REPORTS)/route_repair_drc.rpt -verbose 1
set antennas [check_antennas -report_file $::env(REPAIR_REPORTS)/route_repair_antennas.log]
if {$antennas > 0} {
  error "route_repair: $antennas antenna violations after routing again"
}
write_db $::env(STAGE_DB)
