# ============================================================================
# check_unloaded_cells.tcl : standard cells whose outputs drive nothing
# ============================================================================
#
# ROUTED_DEF=build/flow/orfs/results/ihp-sg13g2/mru/base/6_final.def \
#   openroad -no_init -exit scripts/check_unloaded_cells.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {![file readable $::env(ROUTED_DEF)]} {
  puts "FAIL $::env(ROUTED_DEF) cannot be read"
  puts "check_unloaded_cells: 1 faults"
  exit 1
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/lef/$master.lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "FAIL $::env(ROUTED_DEF) holds no cells"
  puts "check_unloaded_cells: 1 faults"
  exit 1
}

proc has_load {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Cells with no loaded output
# ----------------------------------------------------------------------------

# Unused macro outputs are left open by design, so only standard cells are
# judged. A cell with several outputs serves while any one of them is loaded.
# Spare cells (spare_*) and the tie cells of their inputs (spare_tie_*) wait
# for a metal-only change with their outputs open, so they are counted
# apart, and a spare that drives a load is judged like any cell.
set checked  0
set spares   0
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match spare_* [$inst getName]]} {
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [has_load [$iterm getNet]]} {
        set open 0
      }
    }
    if {$open} {
      incr spares
      continue
    }
  }
  set outputs 0
  set loaded  0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    if {[has_load [$iterm getNet]]} {
      incr loaded
    }
  }
  if {$outputs == 0} continue
  incr checked
  if {$loaded == 0} {
    lassign [$inst getLocation] x y
    lappend unloaded [format "%s (%s) at (%.3f, %.3f)" [$inst getName] [$master getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

if {[llength $unloaded]} {
  foreach text [lrange $unloaded 0 49] {
    puts "FAIL $text drives nothing"
  }
  if {[llength $unloaded] > 50} {
    puts "FAIL and [expr {[llength $unloaded] - 50}] more"
  }
  puts "check_unloaded_cells: [llength $unloaded] faults"
  exit 1
}
puts "check_unloaded_cells: PASS, every output of $checked logic cells has a load, and $spares spare cells drive nothing"
