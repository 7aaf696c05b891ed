..
   ==========================================================================
   grade-2.rst    Sort memory lead and sign-off of the 125 MHz grade
   ==========================================================================

===========================================================
grade-2: sort memory lead and sign-off of the 125 MHz grade
===========================================================

Run grade-1 left the sort memory's clock 1.17 ns ahead of its capture
registers, outside the plan's window of 0.6 to 1.0 ns, and the register
skew 1 ps over its 150 ps target. This run set the lead and judged two
other ideas. Every build ran in a working build folder on 8 layout threads
(``make grade-gds``), followed by the grade's own checks and the sign-off
command with the record option.

1 Tree balanced on the scaled rules, not adopted
================================================

The own clock check extracts the routed tree with the slow corner's
capacitance times 1.12, while the tree builder balances on the nominal
rules. With the builder's estimate taking the scaled rules as well, the
tree came out deeper:

::

    clock clk_px: 5239 registers, insertion 1.833 to 1.986 ns, skew 153 ps
    FAIL clk_px insertion delay 1.986 ns is over 1.70 ns

Both targets were missed, so the builder keeps the nominal rules.

2 Wait counters in a fixed thread area, not adopted
====================================================

The wait counters, their copies and the loss counts (136 registers) were
held from the first global placement in one fixed box of the centre band,
1,100 to 1,450 um by 650 to 1,100 um, where the threads' registers lay in
run grade-1. The counters went to the box's north edge, and the threads'
address registers to 575 um, below the box:

::

    report_place: thread 0 wait counter 447 um from the thread's registers (farthest bit 472 um)
    report_place: thread 3 wait counter 515 um from the thread's registers (farthest bit 536 um)
    FAIL clk_px register skew 197 ps is over 150 ps

The counters came nearer (447 to 515 um), but the skew missed its target
by 47 ps, so the box was left out. What pulls the counters north and west
was not traced further.

3 Lead asked of the estimate
============================

The placement estimate after the tree reads the deep register leaves about
a third faster than the routed extraction (grade-1), and the upper tree
levels less so. With 0.6 ns asked the query hung the sort memory on the
input net of ``clkbuf_leaf_1_clk_px``, and the routed check reads:

::

    clock clk_px: 5239 registers, insertion 1.526 to 1.664 ns, skew 138 ps
    sram u_sram_sort.u_macro/A_CLK: 0.658 ns, -917 ps from the mean of 96 capture registers, window -1000 to -600 ps
    sram offsets: 11 clock pins, -917 to +92 ps
    check_clock_tree: PASS

The register skew moved from 151 to 138 ps with the one buffer that the
sort memory's clock takes, so it keeps little margin, as in the 100 MHz
grade.

4 Sign-off
==========

The sign-off command gave SIGNOFF PASS for mru125 with 30 checks passed and
wrote its figures to ``runs/signoff.csv``. Every own check passed: the
clock check, the hop check (1.021 ns against the 0.30 ns reserve), the
unloaded-cell check, scan shift and four-state on the routed netlist. The
routed DEF has the md5 ``6b3f6f23``.

::

    figures: bench_cycles=32839 bench_contention_max_wait=5 ... power_mw=26.026 period_ns=8
             setup_slack_ns=0.32571 hold_slack_ns=0.071284
    SIGNOFF PASS mru125: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup paths are the SRAM reads. The node banks' read into their
read-data registers has +0.322 ns and the sort memory's read into
``index_word`` +0.323 ns (own path groups). The lead costs the sort
memory's inputs nothing that binds: their worst setup is +1.035 ns and
their worst hold at the fast corner +0.173 ns.

=============================  ===============  ===============  ===============
Figure                         grade-1          Scaled rules     grade-2
=============================  ===============  ===============  ===============
Lead asked of the estimate     0.8 ns           0.6 ns           0.6 ns
Sort memory lead, routed       1.17 ns          0.75 ns          0.92 ns
clk_px insertion               1.53-1.68 ns     1.83-1.99 ns     1.53-1.66 ns
Register skew (own check)      151 ps           153 ps           138 ps
Hop cycle 1 slack              0.919 ns         --               1.021 ns
Sign-off setup / hold          +0.304 / +0.058  not run          +0.326 / +0.071
Power, reference workload      26.05 mW         not run          26.03 mW
=============================  ===============  ===============  ===============

The wait counters stand 756 to 1,113 um from their threads' registers, as in
run grade-1, and keep at least 1.2 ns of setup slack. The scaled-rules
and thread-area builds ran only to the own clock check.
