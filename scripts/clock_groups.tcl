# ============================================================================
# clock_groups.tcl : clk_px insertion delay by sink group
# ============================================================================
#
# ROUTED_DEF=build/flow/orfs/results/ihp-sg13g2/mru/base/5_route.def \
# RCX_RULES=build/flow/reports/rcx_slow.rules \
#   openroad -no_init -exit scripts/clock_groups.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/lef/$master.lef
  read_liberty $sram/lib/${master}_slow_1p08V_125C.lib
}
read_def $::env(ROUTED_DEF)

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mru_func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Slow-corner extraction, as in the clock check
if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
  error "clock_groups: RCX_RULES names no readable slow-corner rules"
}
source [file join [file dirname [info script]] .. flow parasitics.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file tempfile spef_path .spef]
close $spef
write_spef $spef_path
read_spef $spef_path
file delete $spef_path

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Cells between a clock pin and the port, nearest first
proc branch {net} {
  set cells {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $cells]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells $inst
    if {[string match *gcp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [input_net $inst]
    }
  }
  return [list "" $cells]
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [format "(%.0f, %.0f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  } else {
    if {[string match *gcp* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend pins $clock
    }
  }
  foreach iterm $pins {
    lassign [branch [$iterm getNet]] root cells
    if {$root ne "clk_px"} continue
    set gate ""
    foreach cell $cells {
      if {[string match *gcp* [[$cell getMaster] getName]]} {
        set gate $cell
        break
      }
    }
    if {[$master isBlock]} {
      set group "sram clock pins"
    } elseif {[string match u_passthru.* $name]} {
      set group "pass-through stages"
    } elseif {[regexp {u_sync|sync\\\[|synchron|reset_sync} $name]} {
      set group "crossing and reset synchronizers"
    } elseif {$gate ne ""} {
      set group "gate [$gate getName] [location $gate]"
    } else {
      set group "ungated registers"
    }
    set time [arrival $iterm]
    if {$time eq ""} continue
    dict lappend groups $group [list $time $iterm $cells]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {[dict size $groups] == 0} {
  error "clock_groups: no clk_px sink found"
}
set all {}
dict for {group sinks} $groups {
  foreach sink $sinks {
    lappend all [lindex $sink 0]
  }
}
set all [lsort -real $all]
puts [format "clock_groups: %d sinks, %.3f to %.3f ns" [llength $all] [lindex $all 0] [lindex $all end]]

foreach group [lsort [dict keys $groups]] {
  set sinks [lsort -real -index 0 [dict get $groups $group]]
  set times [lmap sink $sinks { lindex $sink 0 }]
  set levels [lsort -integer -unique [lmap sink $sinks { llength [lindex $sink 2] }]]
  set types {}
  foreach sink $sinks {
    foreach cell [lindex $sink 2] {
      dict set types [[$cell getMaster] getName] 1
    }
  }
  lassign [lindex $sinks 0] early_time early_pin
  lassign [lindex $sinks end] late_time late_pin
  puts [format "group %-52s %5d sinks  %.3f to %.3f ns (mean %.3f)  levels %s" $group [llength $sinks] \
    $early_time $late_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [join $levels ,]]
  puts [format "  earliest %s %s, latest %s %s" [[$early_pin getInst] getName] [location [$early_pin getInst]] \
    [[$late_pin getInst] getName] [location [$late_pin getInst]]]
  puts "  cells [join [lsort [dict keys $types]] { }]"
  set path {}
  foreach cell [lreverse [lindex [lindex $sinks end] 2]] {
    lappend path "[[$cell getMaster] getName] [location $cell]"
  }
  puts "  latest path from the port: [join $path { > }]"
}
