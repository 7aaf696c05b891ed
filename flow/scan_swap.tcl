# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

# scan_replace crashes on this kit once the power grid is built, so each flop
# is rebuilt here under its own name with the scan twin of its master. The
# scan data input loops back from the flop's own output until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the block has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $twins $plain]} continue

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $connections Q]} {
    dict set connections Q [odb::dbNet_create $block "${name}_scan_q"]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $connections Q]
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops"
