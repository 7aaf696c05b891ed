..
   ==========================================================================
   gating-1.rst    Clock gates of the union-find engine in the layout
   ==========================================================================

========================================
Run gating-1: the gated engine's layout
========================================

The run builds the base with the clock gates of the union-find engine
(MRU Specification, section 6.5) to a routed block, and gives the clock tree
and the workload power against release 1.2. Its design files are those of
commit 00ee8f2, built with ``make gds`` and judged by ``make signoff-base``
(the sign-off command without the release bars, and the own checks). The
release 1.2 figures are those of run release-5. Revision B on this base was
not built in this run (see the last section).

Clock tree
==========

The first gated RTL (commit cf22c1e) also gated each bank port's read-data
register and wait counters. Its tree came out at 1.945 ns insertion and
306 ps register skew, with every node-bank SRAM clock 300 to 400 ps ahead of
its gated capture registers, because a bank port then kept no ungated leaf
beside its macro. The read-data registers went back to the free clock, since
they serve every phase, and the wait counters to the engine clock, since
their load condition is a lost grant. The runs that led to the final tree
are listed below, each from the same placement up to the tree.

==============================================  =========  ======  ================================
Change                                          Insertion  Skew    Note
==============================================  =========  ======  ================================
Bank read and wait gates (cf22c1e)              1.945 ns   306 ps  SRAM clocks -300 to -816 ps
Those gates removed                             1.630 ns   159 ps  sort SRAM -671 ps
Buffers only in the tree                        1.812 ns   239 ps  rejected
Gates at the mean place of their registers      1.612 ns   190 ps  resolve gate moved 1,091 um
Double width and spacing above the leaves       1.592 ns   165 ps
Clock nets on Metal3 to Metal5, SRAM wire term  1.611 ns   169 ps  every SRAM within 100 ps
Balancing with timing in view                   above 1.7  --      builder estimate 1.63 to 1.74 ns
==============================================  =========  ======  ================================

The tree builder's skew bound had no effect at 70, 50, 40 and 6 ps with
timing out of view: its own estimate stayed at 103 ps before and 80 ps after
the gates were moved, and routing added 85 ps more. The early registers are
those of threads 0 and 1, whose gated branches route faster than the builder
estimates in the crowded centre band, and the late ones the east stage of the
pass-through and the read registers of bank 4. The skew target of 150 ps is
missed by 19 ps, and the insertion target of 1.7 ns is met.

The own clock check gives:

.. code-block:: text

   clock clk_px: 5167 registers, insertion 1.441 to 1.611 ns, skew 169 ps
   leaf sinks: 1:124 2:249 3:343 4:321 5:295 6:136
   sram u_sram_sort.u_macro/A_CLK: 1.530 ns, +6 ps from the mean of 96 capture registers
   sram u_sram_hist.u_macro/A_CLK: 1.625 ns, +99 ps from the mean of 32 capture registers

The table compares the trees.

=========================  =========================  =========================
Figure                     Release 1.2 (release-5)    Gated engine (gating-1)
=========================  =========================  =========================
Clock gates                6                          22
Clock buffers              1,478                      1,865
Leaves by sinks            1:15 2:72 3:111 4:428      1:124 2:249 3:343 4:321
                           5:538 6:55                 5:295 6:136
Insertion, routed          1.483 to 1.605 ns          1.441 to 1.611 ns
Register skew              122 ps                     169 ps
Clock buffer power         7.07 mW                    3.37 mW
=========================  =========================  =========================

Each gate's branch ends in leaves of its own registers, so the leaves are
smaller and the tree has about 390 buffers more. The free root tree now
clocks 416 registers (the control, the read-data registers and read flags of
the bank ports, the reset synchronizers and two pass-through flags) and the
gates.

Workload power
==============

The sign-off command's power check gives 20.748 mW for the base of this run
against 33.511 mW for release 1.2, under the specification's goal of
26.0 mW. The tables below are printed by ``scripts/power_breakdown.py`` from
the two runs' per-instance tables (typical corner, activity of the reference
workload), release 1.2 first.

Registers are scan flops, and clock tree buffers are the cells found on the
clock nets.

=========================  ============  ===========  =========  ========  =========
Kind                       Cells before  Cells after  mW before  mW after  Change mW
=========================  ============  ===========  =========  ========  =========
registers                          5256         5258     16.079     7.068     -9.010
clock gates                           6           22      0.017     0.051     +0.033
clock tree buffers                 1478         1875      7.065     3.369     -3.696
SRAM macros                          10           10      7.706     7.709     +0.003
combinational logic               29255        27996      2.643     2.550     -0.092
fill, decap, tie, antenna        120972       120986      0.001     0.001     +0.000
total                            156977       156147     33.511    20.748    -12.762
=========================  ============  ===========  =========  ========  =========

Cells named after a unit keep it. Unnamed logic and repair buffers take the
unit of the registers, macro inputs and clock gate enables that their output
drives, traced back through the netlist level by level (28418 cells of the
first table, 16 levels). A cell that drives several units takes the unit with
the most loads, and the engine top where engine units tie. Cells that reach no
register stay under 'other, no unit'. Clock gates count to the unit that they
gate and SRAM macros to memories.

====================  ============  ===========  =========  ========  =========
Unit                  Cells before  Cells after  mW before  mW after  Change mW
====================  ============  ===========  =========  ========  =========
register port                  253          242      0.099     0.099     +0.001
control                        472          469      0.512     0.517     +0.006
reset synchronizers              9            8      0.012     0.012     +0.000
loader                         705          689      0.171     0.168     -0.002
sorter                        1061         1003      0.281     0.281     +0.000
resolve                       2498         2523      0.444     0.463     +0.019
output                         686          679      0.128     0.123     -0.005
pass-through                   804          793      2.099     2.115     +0.015
engine sequencer              9448         9400      5.909     2.254     -3.655
engine union unit             6330         5467      3.648     0.853     -2.795
engine thread 0                850          817      0.521     0.123     -0.398
engine thread 1                859          916      0.505     0.081     -0.424
engine thread 2                842          813      0.509     0.051     -0.459
engine thread 3                834          812      0.493     0.040     -0.453
engine bank port 0             760          723      0.394     0.281     -0.113
engine bank port 1             745          730      0.385     0.277     -0.108
engine bank port 2             745          732      0.383     0.268     -0.115
engine bank port 3             767          735      0.399     0.284     -0.115
engine bank port 4             765          737      0.373     0.278     -0.095
engine bank port 5             737          756      0.360     0.267     -0.093
engine bank port 6             730          751      0.363     0.274     -0.089
engine bank port 7             751          758      0.379     0.290     -0.089
engine top                    1715         1586      0.267     0.157     -0.110
memories                       292          279      7.736     7.742     +0.006
clock tree                    1478         1875      7.065     3.369     -3.696
spares and tie cells          2550         2517      0.000     0.000     +0.000
fill, decap, antenna        119102       119145      0.001     0.001     +0.000
other, no unit                 189          192      0.076     0.082     +0.006
total                       156977       156147     33.511    20.748    -12.762
====================  ============  ===========  =========  ========  =========

Timing
======

The hop check gives cycle 1 a worst setup slack of 3.479 ns against the
1.5 ns reserve. At the slow corner the worst setup slack of the block is
+1.37 ns by the flow's final report, and every interface group keeps at
least +1.37 ns (SRAM read data) of setup and +0.29 ns of hold at the slow
corner (``make path-groups``). The sign-off command's figures are given in
the record of the sign-off run below.

Not done in this run
====================

Revision B was not built on this base. The ECO stage's search for the points
of the guard stopped with the patched netlist unequal to revision B's: on
this netlist synthesis feeds parts of some requests into the priority chain
past the points that the search picks (bank 1 thread 0's grant, bank 3
thread 2's blocked term, bank 4's sequencer terms). The search now finds
those pins (commit d56c42b). The base was built again after the union
table's relink enable changed (commit f6f8de2), and revision B on that base
is recorded in run gating-2.
