# ============================================================================
# path_groups.tcl : worst path of each interface group, one corner
# ============================================================================
#
# ROUTED_DEF=.../6_final.def ROUTED_SPEF=.../6_final.spef CORNER=slow \
#   openroad -no_init -exit scripts/path_groups.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(CORNER)
set cells    [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/lef/$master.lef
  read_liberty $sram/lib/${master}_$macros.lib
}
read_def $::env(ROUTED_DEF)
read_spef $::env(ROUTED_SPEF)

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/mru_func.sdc"}]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set node_pins {}
foreach pin_name {A_ADDR* A_MEN A_WEN A_REN A_DIN* A_BM*} {
  lappend node_pins {*}[get_pins -quiet u_union_find.g_bank*u_port.u_sram.u_macro/$pin_name]
}
set macro_inputs {}
set sort_inputs {}
foreach pin [get_pins -quiet {*.u_macro/*}] {
  if {[get_property $pin direction] eq "input" && ![string match *CLK [get_full_name $pin]]} {
    lappend macro_inputs $pin
    if {[string match u_sram_sort.* [get_full_name $pin]]} {
      lappend sort_inputs $pin
    }
  }
}
set macro_outputs [get_pins -quiet {u_union_find.g_bank*u_port.u_sram.u_macro/A_DOUT* u_sram_sort.u_macro/A_DOUT* u_sram_hist.u_macro/*_DOUT*}]
set cfg_registers [get_cells -quiet {u_regs.*}]
set px_registers  [get_cells -quiet {u_ctrl.* u_union_find.* u_loader.* u_output.*}]

set groups [list \
  "find hop, cycle 1"        [list -from [get_cells {u_union_find.g_thread*u_thread*}] -to $node_pins] \
  "SRAM inputs"              [list -to $macro_inputs] \
  "SRAM read data"           [list -through $macro_outputs] \
  "sort memory inputs"       [list -to $sort_inputs] \
  "sort memory read data"    [list -through [get_pins {u_sram_sort.u_macro/A_DOUT*}]] \
  "ROI stream in"            [list -from [get_ports {roi_valid roi_data[*]}]] \
  "ROI ready out"            [list -to [get_ports roi_ready]] \
  "result stream out"        [list -to [get_ports {res_valid res_data[*]}]] \
  "result ready in"          [list -from [get_ports res_ready]] \
  "pass-through in"          [list -from [get_ports {pt_in_data[*] pt_in_tag[*] pt_in_valid}]] \
  "pass-through stage"       [list -from [get_cells {u_passthru.first_*}] -to [get_cells {u_passthru.pt_out_*}]] \
  "pass-through out"         [list -to [get_ports {pt_out_data[*] pt_out_tag[*] pt_out_valid}]] \
  "register port in"         [list -from [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]] \
  "register port out"        [list -to [get_ports {cfg_ack cfg_rdata[*] irq_done}]] \
  "crossing clk_px>clk_cfg"  [list -from [get_clocks clk_px] -to [get_clocks clk_cfg]] \
  "crossing clk_cfg>clk_px"  [list -from [get_clocks clk_cfg] -to [get_clocks clk_px]] \
]

# Crossings are bounded by set_max_delay and carry no hold check.
set setup_only {"crossing clk_px>clk_cfg" "crossing clk_cfg>clk_px"}

set missing 0
foreach {name arguments} $groups {
  foreach delay {max min} {
    if {$delay eq "min" && $name in $setup_only} {
      set slack(min) ""
      continue
    }
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$arguments]
    if {![llength $paths]} {
      puts "FAIL path_groups: no $delay path in group $name"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    set slack($delay) [get_property $path slack]
    set start($delay) [get_full_name [get_property $path startpoint]]
    set end($delay)   [get_full_name [get_property $path endpoint]]
  }
  if {[info exists slack(max)] && [info exists slack(min)]} {
    set hold [expr {$slack(min) eq "" ? "     --   " : [format "%+7.3f ns" $slack(min)]}]
    puts [format "path_groups %s %-24s setup %+7.3f ns  hold %s  %s > %s" $corner $name \
      $slack(max) $hold $start(max) $end(max)]
  }
  array unset slack
}

# ----------------------------------------------------------------------------
# Worst hold ends
# ----------------------------------------------------------------------------

set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach worst [lrange [lsort -real -index 0 $ends] 0 4] {
  puts [format "path_groups %s hold end %+7.3f ns  %s > %s" $corner {*}$worst]
}
if {$missing} {
  exit 1
}
