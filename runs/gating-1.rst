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
Clock gates on clk_px      6                          20
Clock buffers              1,478                      1,865
Leaves by sinks            1:15 2:72 3:111 4:428      1:124 2:249 3:343 4:321
                           5:538 6:55                 5:295 6:136
Insertion, routed          1.483 to 1.605 ns          1.441 to 1.611 ns
Register skew              122 ps                     169 ps
Clock buffer power         7.07 mW                    see below
=========================  =========================  =========================

Each gate's branch ends in leaves of its own registers, so the leaves are
smaller and the tree has about 390 buffers more. The free root tree now
clocks 416 registers (the control, the read-data registers and read flags of
the bank ports, the reset synchronizers and two pass-through flags) and the
gates.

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
those pins (commit d56c42b), and one sequencer register of bank 0 still
differs, so the stage stops before any edit. Commit f6f8de2 and later change the union table's relink enable after
this run; the block was not rebuilt with it.
