# ============================================================================
# synth.tcl : gatesyn script for the reconstruction unit
# ============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR NUM_THREADS FILE_LIST [units]

lassign $argv out threads file_list units
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Scan flops are swapped in after the floorplan, and delay cells are left to
# hold repair, so mapping sees plain flops and logic only.
set dont_use {
  sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}
read_liberty -dont_use $dont_use $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none

# Registers keep their names and count, so that equivalence pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend files $line
  }
}
close $list

read_rtl -top mru -parameter NUM_THREADS=$threads -ignore_assertions {*}$files

# A count by unit keeps the unit modules apart. Its netlist is for the count
# alone, since the flow takes the flat one.
if {$units eq "units"} {
  set_keep_hierarchy {
    mru_loader mru_sorter mru_sequencer mru_find_thread mru_union mru_bank_port
    mru_resolve mru_output mru_regs mru_ctrl mru_passthru
  }
}
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results
if {$units eq "units"} {
  report_cell_usage > $out/units.rpt
  write_netlist $out/units.v
  exit
}
report_cell_usage > $out/cells.rpt
report_checks -path_count 10 > $out/timing.rpt
write_netlist $out/mru.v
