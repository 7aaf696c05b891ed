================================================
route-1: first full pass, clock tree to sign-off
================================================

The placed design of the first outline (core 2,194.6 x 1,462.9 um, 47.8%
starting utilization) was taken through the clock tree, global and detailed
routing, fill and GDS, with the flow of commit e3192af, and the whole
sign-off command ran on it in both modes at the three corners. The build to
GDS takes about two minutes on 8 threads; the sign-off run took 28 minutes.

Three faults of an earlier pass were mended before this run. The SRAM clock
buffer and its net had the same name, which stopped the netlist import; three
SRAM clock nets had no parasitics; nine scan ports reached logic with no
buffer.

The clock tree was first built timing-driven. The registers behind clock
gates then came out late once routed:

=======================================  ===============  =========
Tree setting                             Insertion (ns)   Skew (ps)
=======================================  ===============  =========
timing-driven, skew bound 100 ps         1.46 to 1.64     183
timing-driven, skew bound 50 ps          1.75 to 1.86     117
balanced, skew bound 70 ps (kept)        1.37 to 1.51     141
=======================================  ===============  =========

Global routing first left 42 tracks of overflow on 35 edges at the mouth of
the channel east of the sort memory, where the centre band reaches the north
bank ports. Giving the router most tracks at the routing stage (Metal2 0.10,
Metal3 0.15, Metal4 and Metal5 0) cleared it. Detailed routing ended with no
violation, antenna repair left none, and the stricter antenna deck found no
marker in the GDS.

The sign-off report gave these figures (excerpt of report.json):

::

    setup_slack_func_slow_1p08V_125C_ns    1.357
    hold_slack_func_fast_1p32V_m40C_ns     0.023
    setup_slack_shift_slow_1p08V_125C_ns   6.047
    clock_latency_ns                       1.495
    clock_skew_ns                          0.148
    ir_drop_pct                            0.126
    power_mw                               33.05
    drc_violations                         0
    router_violations                      0
    logic_cells                            27450

Every layout, timing, power and deck check passed: slack, electrical,
clocks, parasitics, placement, routing, antenna, grid, IR, power, DRC, LVS,
gate simulation, equivalence with the synthesized netlist and with the RTL,
crossings, bench and coverage. The verdict was SIGNOFF FAIL on three items
outside the layout: structure (22 register-port input bits that no register
reads, now listed with their reason), record (no recorded figures yet) and
mutants (25 of 30, answered in mutants-1).

The hold slack into the SRAM data pins at the fast corner (23 ps) and the
register skew (148 ps against 150) leave little margin.
