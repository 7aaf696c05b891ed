..
   ==========================================================================
   grade-1.rst    First layouts of the 125 MHz grade at 8 ns
   ==========================================================================

====================================================
grade-1: first layouts of the 125 MHz grade at 8 ns
====================================================

The grade's sources (revision B's RTL, REVISION reading 2), its constraints
with ``clk_px`` at 8.0 ns and its layout settings were built with the
shared flow in a working build folder on 8 layout threads (``make
grade-gds``). The files were those of commit 4b11d44 with the sort memory's
lead set to 0.8 ns. The 100 MHz base was built again in a folder of its own with
the changed shared scripts, and its routed DEF equals that of run release-7
(md5 ``8b73e0c2``), so the new variables leave the 100 MHz grade as it was.

1 Placement at 8 ns
===================

With ideal clocks, placement showed only the sort memory's read data short
of 8 ns, on the 48 bits into ``u_union_find.u_sequencer.index_word`` and
the 48 into ``u_resolve.word``, at -0.45 ns. Every other path of the block
met 8 ns at placement. The sort memory's read is therefore given an early
clock (specification, section 12.3), and the RTL keeps its read pipeline.

2 Wait counters
===============

The first form of the RTL change gave each thread a register of its own
longest wait and compared those with the block's longest wait. Its counters
stood 900 to 1,200 um from their threads' registers, and global route
stopped at -0.593 ns. The second form, which the grade keeps, compares each
counter with a copy of the longest wait beside the thread, so only one bit
a thread crosses the block. Its placement report reads:

::

    report_place: thread 0 wait counter 1113 um from the thread's registers (farthest bit 1152 um)
    report_place: thread 1 wait counter 1076 um from the thread's registers (farthest bit 1112 um)
    report_place: thread 2 wait counter 938 um from the thread's registers (farthest bit 967 um)
    report_place: thread 3 wait counter 756 um from the thread's registers (farthest bit 794 um)

The wide compare is gone, and the counters still stand west of their
threads beside the west bank ports. What pulls them there was not traced.
Their paths met 8 ns with 0.85 ns to spare, and the loss counts with
1.09 ns.

3 Sort memory lead
==================

``SRAM_CLOCK_LEAD`` asked 0.8 ns. After the tree the placement estimate read
the sort memory's clock at 0.314 ns and its capture registers at 1.095 ns.
Routed, the own clock check read 0.428 ns and 1.598 ns:

::

    sram u_sram_sort.u_macro/A_CLK: 0.428 ns, -1170 ps from the mean of 96 capture registers, window -1000 to -600 ps
    FAIL clk_px register skew 151 ps is over 150 ps

The estimate reads the deep register leaves about a third faster than the
routed extraction, so the lead came out 0.37 ns larger than asked and left
the window. The register skew missed its target by 1 ps.

4 Sign-off
==========

The sign-off command passed 30 checks and failed only the record check,
since the grade had no recorded row yet. Setup slack was +0.304 ns at the
slow corner, hold +0.058 ns at the fast corner, power 26.05 mW against
32.5 mW, 32,839 cycles on the workload and a contention wait of 5 cycles.
The layout was built twice from synthesis, and both routed DEFs had the md5
``b92fb205``.

==============================  ===============  ===============
Figure                          Local maximum    Copy of maximum
==============================  ===============  ===============
Global route setup slack        -0.593 ns        met
Wait counter distance           910-1,200 um     756-1,113 um
Sort memory lead, routed        --               1.17 ns
Own register skew               --               151 ps
Sign-off setup / hold           --               +0.304 / +0.058 ns
==============================  ===============  ===============

On the same layout the hop check read 0.919 ns against the grade's 0.30 ns
reserve, and the unloaded-cell check, the scan shift of all eight chains
(5,298 scan flops) and the four-state check passed.
