..
   ==========================================================================
   skew-5.rst    Clock tree levels and the routed balance step
   ==========================================================================

=====================================================
skew-5: clock tree levels and the routed balance step
=====================================================

Release 2.0's base misses the register skew target by 23 ps at the slow
corner's extraction (173 ps, run skew-4). This run reads the routed tree
level by level against the tree builder's own estimate, finds where the
spread comes from, and adds a step after detailed routing that sizes clock
buffers and inverters on the routed slow corner. Every session read the
base of release 3.0's design files (commit 226e6d0), whose placed DEF and
routed ``5_route.def`` are those of runs release-7 and release-8.

1 The tree, level by level
==========================

``scripts/clock_tree_levels.tcl`` writes every stage of the clk_px tree and
every clock pin with its depth, place, input net span and arrival. It was
run on the routed ``5_route.def`` with the slow copy of the kit's rules
(capacitance times 1.12) and on ``4_cts.def`` with the flow's own estimate
hook, which prices placement estimates with the kit's nominal rules as the
tree builder did. Over all 5,167 registers the routed arrival is 71 to 241
ps later than the builder's estimate (mean 127 ps, standard deviation 33
ps). On the estimate the registers spread over 109 ps, and routed over 173
ps. The same estimate priced with the slow rules read the same spread
(standard deviation 31 ps), and an estimate from the global routes with the
slow rules 17 ps, so the difference is not the capacitance scale alone.

The latest register is in the east pass-through stage. Its path is given
below, with the span of each stage's input net:

=====  ============================  =========  ===========  ========  ========  ======
Depth  Stage                         Cell       Input net    Estimate  Routed    Change
=====  ============================  =========  ===========  ========  ========  ======
0      clkbuf_0_clk_px               inv_8      143 um       0.127     0.125     -2 ps
2      clkbuf_2_0__f_clk_px          inv_16     590 um       0.313     0.337     +24 ps
4      clkbuf_leaf_1_clk_px          buf_16     1,077 um     0.593     0.666     +73 ps
5      ``u_gate_second`` (west)      slgcp_1    1,048 um     0.772     0.859     +86 ps
7      clkbuf_2_0_0__00383_          inv_16     983 um       1.093     1.180     +87 ps
8      clkbuf_3_0_0__00383_          inv_16     1,191 um     1.249     1.423     +174 ps
9      clkbuf_4_4__f__00383_         inv_4      455 um       1.359     1.552     +193 ps
11     ``pt_out_data[116]``          flop       117 um       1.444     1.650     +206 ps
=====  ============================  =========  ===========  ========  ========  ======

The east stage's clock gate stood beside the clock pin at the west edge, so
its gated branch ran 2 mm east on two inverters of drive 16 with 983 and
1,191 um of wire. The second of them alone came out 87 ps slower than
estimated. The estimate had put the stage 33 ps before the latest register
(1.444 against 1.477 ns), and routed it came 28 ps after the next latest
group. The earliest register (``u_union.table_link[44]``, 1.476 ns) lies
under a union entry gate near the centre, whose branch has short wires
below the gate (6 to 231 um) and gained only 91 ps.

The mean change from estimate to routed by register group shows the same
pattern: the groups whose branches carry long wires gained most.

==============================  =========  =====================  =====================  ======
Group                           Registers  Estimate               Routed                 Mean
==============================  =========  =====================  =====================  ======
``u_resolve``                   577        1.377 to 1.419 ns      1.533 to 1.622 ns      +193 ps
``u_passthru``                  274        1.368 to 1.451 ns      1.508 to 1.650 ns      +156 ps
``u_loader``                    206        1.380 to 1.447 ns      1.517 to 1.615 ns      +150 ps
``u_union_find.g_bank``         616        1.370 to 1.466 ns      1.493 to 1.610 ns      +131 ps
``u_union_find.u_sequencer``    1,437      1.368 to 1.465 ns      1.485 to 1.609 ns      +113 ps
``u_union_find.u_union``        874        1.380 to 1.468 ns      1.476 to 1.580 ns      +107 ps
``u_union_find.g_thread``       544        1.386 to 1.472 ns      1.494 to 1.570 ns      +100 ps
==============================  =========  =====================  =====================  ======

The SRAM clock pins arrived 1.501 to 1.609 ns routed, 81 to 162 ps after
their estimates (1.411 to 1.480 ns). The macro rows at the north and south
edges (banks 0 to 3 and 4 to 7) read 1.501 to 1.573 ns.

2 A balance step on the routed tree
===================================

The estimate's error is specific to each net, so no scale or estimate
before routing removes it. ``flow/clock_balance.tcl`` therefore works on
the routed database after the route repair. It extracts the routes with the
slow rules, times every register and SRAM clock pin, and picks the window
of the target width that leaves the least time outside it. For each pin
outside the window, latest and earliest first, it tries each clock buffer
and inverter on the pin's path one drive step towards the window, and each
stage beside it one step the other way, and keeps the step that takes most
time out of the window around its parent net. The sized cells are
legalised with all others fixed, their nets are routed again, and the next
round starts from a new extraction.

Three forms of the step were tried on the routed base of release 2.0 with a
window of 120 ps. The step's own extraction reads 180 ps where the check
reads 173 ps, as the layout tool's extractor prices these wires about 4%
higher.

===========================================  ============================  ============================================
Form                                         Spread by round               Result
===========================================  ============================  ============================================
Any stage, nets through global routing       180, 166.6, 158.9 ps          each round's routes 20 to 44 ps slower than
again                                                                      the timer's estimate for the sized subtrees
Only stages whose nets span 250 um or less   180, 180, 180 ps              a leaf of drive 4 to 8 moves its siblings on
                                                                           the shared net the other way
Any stage, nets routed inside their global   180, 144.2, 139.2, 139.2 ps   routes within 1 ps of the estimate; the east
routes                                                                     stage stays at 1.650 ns
===========================================  ============================  ============================================

A clock net sent through global routing again took another path: the
trunk from ``clkbuf_2_0__f_clk_px`` went from 924 to 991 um, and the
branch below it came 30 ps later than estimated. Routed inside its old
guides, a net keeps its path, and the timer's estimate before routing and
the extraction after it agreed within 1 ps. The third form was kept.

With a window of 125 ps the third form was built twice on the release 2.0
placement: build A counted the registers alone, and build B, the form that
was kept, counts the SRAM clock pins too, so that no memory's clock can
leave its window. Build B was judged by the whole sign-off command.

===============================  ==================  ==================  ==================
Figure                           Release 2.0 base    Build A             Build B
===============================  ==================  ==================  ==================
Step's spread by round           --                  180.0 to 135.8 ps   180.0, 144.0,
                                                                         139.2, 135.8 ps
Stages sized                     --                  18                  18
Own check, register skew         173 ps              138 ps              138 ps
Own check, insertion             1.476 to 1.650 ns   1.503 to 1.641 ns   1.503 to 1.641 ns
SRAM clock offsets               -39 to +52 ps       -14 to +52 ps       -36 to +52 ps
Sign-off arrivals, slow corner   173.3 ps            138.5 ps            138.5 ps
Sign-off arrivals, typical       165.0 ps            147.1 ps            157.0 ps
Sign-off arrivals, fast          165.1 ps            156.4 ps            159.5 ps
Sign-off setup, slow             +1.299 ns           +1.299 ns           +1.299 ns
Sign-off hold, fast              +0.030 ns           +0.041 ns           +0.041 ns
Revision B setup, slow           +0.142 ns           +0.144 ns           +0.135 ns
===============================  ==================  ==================  ==================

The release 2.0 figures are those of run release-8. Build B's own sign-off
run gave SIGNOFF PASS with 30 checks passed, DRC and LVS included, and
``clock_skew_ns`` of 0.1595 ns, since the command takes the largest spread
over its corners. Revision B was built on both by the ECO stage and passed
the command's equivalence, frozen and timing checks (hold +0.041 ns).

The step judges the slow corner alone, and a step inside the window costs
it nothing. Between the two builds two sized stages differ, and 711
registers moved by up to 56 ps at the slow corner with no change of its
spread, which made bank 2's read data the earliest registers at the
typical corner (section 5 of the MRU Design Review). At the fast corner,
where wires weigh more against the cells, the east pass-through stage
stands alone: its latest register reads 0.807 ns against 0.760 ns for
every other register, and without it the spread is 113 ps. No step of the
sized stages could move it. Each inverter of drive 4 at the end of the
1,191 um branch, sized up, slowed its five siblings more than it sped its
own registers, and the two drive-16 inverters above them cannot grow.

3 Not checked
=============

The whole sign-off command was run on build B alone, and on build A only
its timing checks. Balancing at the typical and fast corners was not
tried, since the step's timer holds one corner at a time.
