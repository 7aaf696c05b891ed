# ============================================================================
# scan_shift.tcl : scan chain lengths traced from a netlist
# ============================================================================

# With STAGE_DB set, the netlist of that stage is written to NETLIST and
# nothing else is done. Otherwise NETLIST is read and every chain is traced
# back from its scan output into plusargs for the testbench (CHAIN_ARGS).

set netlist $::env(NETLIST)

if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
  write_verilog $netlist
  exit
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/$macro.lef
}
read_verilog $netlist
link_design mru

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Buffers, inverters and delay cells that repair puts on a chain are passed
# through. Any other driver, a loop or the wrong scan input ends the trace
# with a length of 0, which the testbench fails.
proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set visited   {}
  set inverters 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        if {$inverters % 2} {
          puts "scan_shift: chain $chain passes $inverters inverters and gives its data inverted"
        }
        return [dict size $visited]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "scan_shift: chain $chain is cut at net [$net getName]"
      return 0
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {[dict size $visited] == 0} {
        puts "scan_shift: chain $chain has [$inst getName] last"
      }
      if {[dict exists $visited [$inst getName]]} {
        puts "scan_shift: chain $chain loops at [$inst getName]"
        return 0
      }
      dict set visited [$inst getName] 1
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
      incr inverters
    } else {
      puts "scan_shift: chain $chain is cut at [$inst getName] ($master)"
      return 0
    }
  }
  puts "scan_shift: chain $chain is cut at an open input"
  return 0
}

# Spare flops (spare_*) stay out of the chains until a metal-only change
# uses them, so a spare whose outputs drive nothing is counted apart.
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads [llength [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]]
      }
    }
    if {$loads == 0} {
      incr spare_flops
      continue
    }
  }
  incr scan_flops
}

set file    [open $::env(CHAIN_ARGS) w]
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set length [trace_chain $block $chain]
  puts "scan_shift: chain $chain traced with $length flops"
  puts $file "+chain_length_$chain=$length"
  incr chained $length
}
puts $file "+scan_flops=$scan_flops"
puts $file "+chained_flops=$chained"
close $file
puts "scan_shift: $chained of $scan_flops scan flops traced in chains, $spare_flops unused spare flops left out"
