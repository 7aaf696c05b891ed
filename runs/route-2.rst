===============================================
route-2: RTL freeze outline, whole sign-off run
===============================================

The first outline gave 47.8% starting utilization: the scan netlist's
standard cells (0.574 mm2) and the macros (0.959 mm2) over a 3.210 mm2 core.
At RTL freeze the core was resized to 4,470 sites by 378 rows,
2,145.60 x 1,428.84 um, which holds the same 1.533 mm2 at 50.0% and keeps
1.50 : 1. The pin centres of the west and east edges moved to the new
mid-height, and the supply feed points were regenerated from the routed DEF
by scripts/power_sources.tcl. The run built the flow of commit d2a6a28 from
synthesis to GDS in under two minutes on 8 threads, and the whole sign-off
command ran on it in 18 minutes.

Three changes were needed on the smaller core, each read from the reports:

* Global routing ended with one gcell edge at (1,098, 788) um, in the middle
  of the band, one Metal3 track over its adjusted capacity while real tracks
  were free there. The flow's gate now stops only on an edge short of real
  tracks, and detailed routing then ended with no violation.
* The tightest global-route area was 114% of what detailed routing can fill
  at a placement density target of 0.50, among the union unit's and the
  sequencer's cells, and 101% at 0.42, which is kept.
* Placement regions that held the pass-through stages within 150 um of their
  pins took the register skew from 171 to 297 ps and the insertion delay to
  1.74 ns, because the east stage's clock gate and its 137 flops form a gated
  branch 2.1 mm from the clock pin. The regions were dropped, so the plan's
  rule for those registers is not met yet.

The sign-off command gave SIGNOFF PASS (29 checks passed; frozen, rebuilt,
levels, faults and record not applicable). Excerpt of report.json:

::

    setup_slack_func_slow_1p08V_125C_ns    1.327
    hold_slack_func_fast_1p32V_m40C_ns     0.054
    setup_slack_shift_slow_1p08V_125C_ns   5.719
    clock_latency_ns                       1.438
    clock_skew_ns                          0.176
    ir_drop_pct                            0.111
    power_mw                               33.85
    drc_violations                         0
    router_violations                      0
    mutants_percent                        96.7
    lines_percent, branches_percent        100.0, 100.0

The project's own checks on the routed database gave:

=============================  ===========================  ========
Check                          Figure                       Result
=============================  ===========================  ========
Clock tree (own script)        insertion 1.34 to 1.51 ns    pass
Clock tree (own script)        register skew 164 ps         fail
Clock tree (own script)        leaves of at most 6 sinks    pass
Clock tree (own script)        8 free leaf slots per port   pass
Find-hop cycle 1 slack         3.60 ns (reserve 1.5 ns)     pass
Scan shift, routed netlist     8 chains, 738 flops at most  pass
Four-state after reset         no unknown control output    pass
Floorplan and scan targets     50.6% placed, 1.50 : 1       pass
=============================  ===========================  ========

The register skew misses the specification's 150 ps (the sign-off command
reads 176 ps; it holds no skew limit of its own) and stands in the pending
list. A tighter skew bound for the tree builder (50 and 30 ps) built the same
tree, because its own estimate (52 ps plus 51 ps for routing) already met
them. The IR drop is taken with every TopMetal2 strap fed at both ends, as
the chip grid will continue them.
