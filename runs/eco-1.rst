=========================================================
eco-1: revision B's guard patched into the routed base
=========================================================

The run took revision B's starvation guard (``eco/rtl.patch``) into the
routed base database of the frozen flow by the ECO stage, on commit 388efb5.
The base was rebuilt by make from the same checkout on 4 threads. The
commands were::

    make gds LAYOUT_CORES=4
    make eco LAYOUT_CORES=4
    make eco-equiv LAYOUT_CORES=4
    make eco-report -j 2 LAYOUT_CORES=4

The stage took about 11 minutes on 4 threads: two rounds of patch and
proof, then the patch again, placement, repair, routing and the GDS. The ECO
netlist is proved equal to the revision B RTL, and the layout routes with no
violation and no antenna fault. Two limits are missed: the stage adds 483
cells against the 200 allowed, and the sign-off command reads -0.812 ns of
setup at the slow corner.

1 Cause and fix
===============

The first stage compared cones by their gates. That failed at once: the
layout's repairs restructure logic, so 3,216 register cones of the base
netlist differ in structure from the routed database that it became, and
revision B's synthesis restructures 4,342 cones that the guard does not
touch. The stage now compares cones by simulation signatures over register,
port and macro outputs, and finds no difference between the base netlist and
the routed database. A trial patch (one flop and a changed grant in bank 0)
went through with 12 cells built and was proved equal to its RTL.

On the guard patch, random patterns almost never show the guard acting,
because it acts only while an arbiter sees no ext or union request: 822 of
the 1,017 changed endpoints never differed from the base. The stage now
draws pattern segments from leaf profiles on which the change shows, one
for each thread's loss count. Judged on them, the first netlist still
differed from the RTL at 141 points. The counterexamples that were read
have two threads asking for one bank while the one with the higher index
starves. The counterexamples of
each failed proof are now patterns of the next round, and the second round
is proved.

The table lists the ways of choosing where the routed logic takes the
change, with the logic cells that each built before placement and repair.

==============================================  ============  ===================
Method                                          Cells built   Proof
==============================================  ============  ===================
Patch points in the new netlist's order         837           differs, 23 points
Routed nets with old and new versions           668 to 1,143  not run
Patch points in routed order, load by load      287           differs, 137 points
Same, with counterexample rounds                376 to 422    equal (round 2)
==============================================  ============  ===================

In an earlier build of the same method (commit 9b26bec) the 376 cells were
92 patch points, 113 cells of the new netlist's logic behind them, 66 cells
of unchanged logic that no routed net carries, 64 inverters and 19 gates on
routed inputs. The change reaches each bank-port arbiter at about 35
places, because the base synthesis spread each request over many terms, and
the grant logic is repeated in the threads and the sequencer. Which points
the checker reports in a failed round depends on its search (141 in one
build, 107 in this one), so the second round, and with it the count, differs
between builds: the earlier build added 357 cells and read -0.514 ns at
sign-off.

In this build the stage built 422 logic cells at 101 patch points and 29
gated inputs. 122 cells left dead by the change took new logic, 54 of them
with a new master, and the other 42 dead cells were removed. Timing repair,
held to the new logic and to the nets that the ECO touched, added 226
cells for slew, fanout and setup.

2 Results
=========

The table compares the ECO database with the base, from the stage's own
report (``make eco-report``). Timing is read by OpenROAD on the flow's own
extraction, one RC corner for both.

===============================  =================  =================
Figure                           Base               ECO
===============================  =================  =================
Cells added / removed            --                 483 / 42
Cells resized / moved            --                 54 / 0
Fill added / removed / moved     --                 303 / 456 / 0
Find-hop cycle 1 setup slack     3.603 ns           1.472 ns
Setup, func, slow / fast         1.343 / 3.777 ns   -0.073 / 3.776 ns
Hold, func, slow / fast          0.174 / 0.074 ns   0.174 / 0.075 ns
Setup, shift, slow / fast        5.844 / 8.252 ns   5.827 / 8.245 ns
Hold, shift, slow / fast         0.174 / 0.074 ns   0.174 / 0.075 ns
===============================  =================  =================

The chains hold 738 flops six times, 737 and 59 in the base, and 739, 740,
740, 740, 739, 738, 737 and 59 in the ECO database. No chain end moved.

The loss-count flops are on these existing leaves, none of which carries
more than 8 sinks.

====================  ========================  =====  ===============
Flop (loss count)     Leaf                      Sinks  From its buffer
====================  ========================  =====  ===============
thread 0, bit 0       clknet_leaf_318_clk_px    6      20.8 um
thread 0, bit 1       clknet_leaf_318_clk_px    6      54.4 um
thread 1, bit 0       clknet_leaf_413_clk_px    8      48.5 um
thread 1, bit 1       clknet_leaf_308_clk_px    3      34.8 um
thread 2, bit 0       clknet_leaf_413_clk_px    8      50.7 um
thread 2, bit 1       clknet_leaf_413_clk_px    8      42.1 um
thread 3, bit 0       clknet_leaf_413_clk_px    8      37.7 um
thread 3, bit 1       clknet_leaf_413_clk_px    8      30.4 um
====================  ========================  =====  ===============

The sign-off command's view (``signoff run signoff/mru_eco.toml --only
equiv,frozen,timing``) gave:

::

    PASS  equiv        6 of 6 items passed, 36 s
    PASS  parasitics   3 of 3 items passed, 298 s
    PASS  electrical   19 of 19 items passed, 298 s
    FAIL  slack        38 of 39 items passed, 300 s
          fail setup/func/slow_1p08V_125C: -0.81156 ns (at least 0),
          u_union_find.g_thread[2].u_thread.state[0]$_DFFE_PP0P_/Q to
          u_union_find.g_thread[3].u_thread.loss_count[0]$_DFFE_PP0P_/D;
          13 of 11234 endpoints miss, by 5.371 ns in all
    PASS  corners      12 of 12 items passed, 300 s
    PASS  constrained  19 of 19 items passed, 583 s
    PASS  exceptions   3 of 3 items passed, 583 s
    PASS  clocks       16 of 16 items passed, 583 s
    PASS  sdc          23 of 23 items passed, 584 s
    figures: setup_slack_ns=-0.81156 hold_slack_ns=0.0537

The equivalence checker's own run (``make eco-equiv``) on the routed ECO
database was proved equivalent.

3 What failed and what was not checked
======================================

The 200-cell limit is missed by 283 cells, and the setup slack at the slow
corner by 0.812 ns on 13 paths from the thread states through the grants to
the threads' loss counts and wait counters. The loss counts sit between
their inputs behind the grants and their loads in the eight bank ports, so
these paths carry long wires. The stage repairs on global-route wires, and
OpenROAD on the flow's extraction reads -0.073 ns, while the sign-off
command's slow corner, with its capacitance 1.12 times the nominal, reads
0.74 ns more. Placing the loss counts by their data inputs alone gave
-0.68 ns and two pins over their slew limit, and is not kept. The frozen table of
``signoff/mru_eco.toml`` is not written yet, so the command's frozen check
was not applicable. The scan shift and four-state simulations, the kit's
DRC and LVS decks, IR drop and the bench on the ECO netlist were not run in
this run. The table's setup and hold figures are the sign-off command's, and
its area is the standard-cell area of the final report without the macros.

Each of the stage's own checks was seen to fail once: the round proof on
the first round's netlist (141 differing points), the endpoint comparison in
the stage when a new flop's clock was not yet connected, and the ECO report
on a missing base DEF and on a flop placed 131 um from its clock leaf.
