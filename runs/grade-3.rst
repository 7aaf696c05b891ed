..
   ==========================================================================
   grade-3.rst    The 125 MHz grade with revision B's compare
   ==========================================================================

====================================================
grade-3: the 125 MHz grade with revision B's compare
====================================================

The review of the grade's plan (MRU Design Review, section 4) asked whether
the copies of the longest-wait register beside the threads bring the wait
counters nearer their threads. The grade was placed and routed with
revision B's compare in place of the copies, on the same settings as run
grade-2, in a build folder of its own and then in the working build folder
on 8 layout threads, with the grade's own checks and the sign-off command.

1 Wait counters
===============

Without the copies the counters stand as far from their threads:

::

    report_place: thread 0 wait counter 814 um from the thread's registers (farthest bit 845 um)
    report_place: thread 1 wait counter 866 um from the thread's registers (farthest bit 904 um)
    report_place: thread 2 wait counter 1109 um from the thread's registers (farthest bit 1140 um)
    report_place: thread 3 wait counter 1041 um from the thread's registers (farthest bit 1082 um)

With the copies they stood 756 to 1,113 um away (run grade-2). The copies
serve no purpose, so the grade's RTL patch keeps only REVISION, and the
grade's logic is revision B's. The counters' paths keep 1.215 ns of setup
slack and the loss counts 1.353 ns.

2 Sort memory lead
==================

The query took the input net of ``clkbuf_leaf_3_clk_px`` for the sort
memory's clock, 0.455 ns against 0.972 ns for its capture registers in the
estimate, and 0.748 ns of lead once routed:

::

    clock clk_px: 5175 registers, insertion 1.400 to 1.522 ns, skew 122 ps
    sram u_sram_sort.u_macro/A_CLK: 0.700 ns, -748 ps from the mean of 96 capture registers, window -1000 to -650 ps
    path_groups slow sort memory read data    setup  +0.167 ns  hold  +6.281 ns

Asking 0.7 or 0.9 ns took the same net, since no earlier tree net lies
within the query's 500 um of the pin. With twice the reach the query took
the root net: the lead rose to 1.131 ns and the register skew to 156 ps,
so the reach stays as it is. The read needs 0.748 - 0.167 = 0.58 ns of
lead, as in run grade-2 (0.917 - 0.326 = 0.59 ns), so the own check's
window now starts at 0.65 ns.

3 Sign-off
==========

The sign-off command gave SIGNOFF PASS for mru125 with 30 checks passed and
wrote its figures to ``runs/signoff.csv``. Every own check passed, and the
grade's outline and pins equal those of release 2.0's routed base
(``make grade-drop-in``, new in this run). That check failed, as it must,
on a copy of the reference with the first ``VDD`` pin moved by 2.52 um. The
routed DEF has the md5 ``66db010c``.

::

    figures: bench_cycles=32839 bench_contention_max_wait=5 synth_cells=28831 ... power_mw=25.522
             setup_slack_ns=0.16138 hold_slack_ns=0.057975
    SIGNOFF PASS mru125: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ================  ===============
Figure                          grade-2 (copies)  grade-3
==============================  ================  ===============
Synthesized cells               29,211            28,831
Wait counter distance           756-1,113 um      814-1,109 um
Sort memory lead, routed        0.92 ns           0.75 ns
Register skew (own check)       138 ps            122 ps
clk_px insertion                1.53-1.66 ns      1.40-1.52 ns
Hop cycle 1 slack               1.021 ns          1.356 ns
Sign-off setup / hold           +0.326 / +0.071   +0.161 / +0.058
Power, reference workload       26.03 mW          25.52 mW
Spare cells                     744               724
==============================  ================  ===============

The worst setup path is now the sort memory's read, +0.161 ns by the
sign-off command. The runs with the reach doubled and with 0.7 and 0.9 ns
asked ran only to the own clock and path-group checks.
