# ============================================================================
# clock_tree_levels.tcl : every clk_px tree stage with its arrival
# ============================================================================
#
# TREE_DEF=build/flow/orfs/results/ihp-sg13g2/mru/base/5_route.def \
# RCX_RULES=build/flow/reports/rcx_slow.rules TREE_OUT=tree.tsv \
#   openroad -no_init -exit scripts/clock_tree_levels.tcl
#
# Writes one line for each buffer, inverter and clock gate under clk_px and
# one for each register clock pin, with the stage's depth, place, sink
# count, wire length and clock arrival at the slow corner. A DEF with wires
# is extracted with the rules named by RCX_RULES; a DEF without wires is
# timed on the placement estimate of the flow's hook named by ESTIMATE_TCL,
# as the tree builder priced it. Columns:
#   kind name master depth x_um y_um sinks wire_um arrival_ns parent

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc      [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mru_func.sdc"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/lef/$master.lef
  read_liberty $sram/lib/${master}_slow_1p08V_125C.lib
}
if {[string match *.odb $::env(TREE_DEF)]} {
  read_db $::env(TREE_DEF)
} else {
  read_def $::env(TREE_DEF)
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && ![info exists ::env(ESTIMATE_FROM)]} {
  if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
    error "clock_tree_levels: RCX_RULES names no readable rules"
  }
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file tempfile spef_path .spef]
  close $spef
  write_spef $spef_path
  read_spef $spef_path
  file delete $spef_path
  puts "clock_tree_levels: extracted with $::env(RCX_RULES)"
} else {
  if {![info exists ::env(ESTIMATE_TCL)] || ![file readable $::env(ESTIMATE_TCL)]} {
    error "clock_tree_levels: ESTIMATE_TCL names no readable estimate hook"
  }
  source $::env(ESTIMATE_TCL)
  estimate_parasitics [expr {[info exists ::env(ESTIMATE_FROM)] ? $::env(ESTIMATE_FROM) : "-placement"}]
  puts "clock_tree_levels: placement estimate of the flow's hook $::env(ESTIMATE_TCL)"
}

# Arrival of the clock's rising edge, midway between early and late; behind
# an odd number of inverters that edge falls.
proc arrival {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set late  [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {$late eq "" || $early eq ""} {
    return "nan"
  }
  return [format %.4f [expr {($late + $early) / 2.0}]]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
               [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# Half perimeter of a net's pins.
proc wire_length {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {[$box xMin] / double($dbu)}]
    lappend ys [expr {[$box yMin] / double($dbu)}]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [format %.0f [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set out [open $::env(TREE_OUT) w]
puts $out "kind\tname\tmaster\tdepth\tx_um\ty_um\tsinks\twire_um\tarrival_ns\tparent"

# Walk down from the clock port, one net at a time.
set queue [list [list [[$block findBTerm clk_px] getNet] 0 clk_px 0]]
set stages 0
set pins 0
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth parent inverted
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set length [wire_length $net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [centre $inst] x y
    set output [lindex [lmap o [$inst getITerms] { expr {[$o isOutputSignal] && [$o getNet] ne "NULL" ? $o : [continue]} }] 0]
    set clocked [expr {[[$inst getMaster] isBlock] || ([$inst findITerm CLK] ne "NULL" && ![string match *gcp* $master])}]
    if {$clocked || $output eq ""} {
      puts $out [join [list sink [$inst getName] $master $depth $x $y 0 $length [arrival [get_pins $pin] $inverted] $parent] \t]
      incr pins
      continue
    }
    set sinks [llength [lmap o [[$output getNet] getITerms] { expr {[$o isOutputSignal] ? [continue] : $o} }]]
    set opin "[$inst getName]/[[$output getMTerm] getName]"
    set flips [expr {$inverted ^ [string match sg13g2_inv* $master]}]
    puts $out [join [list stage [$inst getName] $master $depth $x $y $sinks $length [arrival [get_pins $opin] $flips] $parent] \t]
    incr stages
    lappend queue [list [$output getNet] [expr {$depth + 1}] [$inst getName] $flips]
  }
}
close $out
puts "clock_tree_levels: $stages stages and $pins clock pins under clk_px written to $::env(TREE_OUT)"
