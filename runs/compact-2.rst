..
   ==========================================================================
   compact-2.rst    Smaller wait-counter boxes, not adopted
   ==========================================================================

===============================================
compact-2: smaller wait-counter boxes (dropped)
===============================================

Run compact-1 held each thread's wait counter in a box of 200 um, and no
other cell entered the boxes, which left a hole of about 220 x 320 um in
the centre band. This run made the boxes 80 um wide, everything else as in
compact-1. The whole sign-off command and every own check were run on it.

1 Figures
=========

The table compares the two placements. The sign-off command passed every
check it reached on compact-2, LVS and IR drop among them. It was stopped
before the design rule check, the goals and the record, which did not run.

==========================================  ==================  ==================
Figure                                      compact-1           compact-2
==========================================  ==================  ==================
Wait counters from their threads            92 to 190 um        30 to 84 um
Own clock check, slow skew                  121 ps              125 ps
Own clock check, slow insertion             1.433 to 1.554 ns   1.578 to 1.704 ns,
                                                                FAIL
Own clock check, typical and fast skew      112 and 106 ps      124 and 123 ps
Hop cycle 1 setup slack (own check)         --                  +2.325 ns
Sort memory read, setup                     --                  +1.318 ns
Unloaded cells                              1, FAIL             1, FAIL
==========================================  ==================  ==================

The picture of the placed block is ``doc/images/compact_placed_b.png``; the
hole is gone.

2 Insertion
===========

The new placement gave the tree builder another topology. Its first buffer
of drive 16 beside the core's centre drove six level-two branches over
1,979 um of wire, and several of them started on buffers of drive 1 and 2,
so every register reached level three about 250 ps later than in
compact-1. The balance step then met its 125 ps window, but the latest
register stayed at 1.704 ns::

    clock clk_px: 5175 registers, insertion 1.578 to 1.704 ns, skew 125 ps
    FAIL clk_px insertion delay 1.704 ns is over 1.70 ns

Two changes were tried on this placement, and neither was kept.

* A ceiling on the balance step's window at 1.68 ns, so that late pins are
  sped up rather than early ones delayed. Half the pins lay above the
  ceiling, the step sized 17 stages in the first round without moving the
  latest pin (1.710 ns by its own extraction) and found no further step.
* A buffer distance of 150 um for the tree builder. It put repeaters on
  every long net of the tree, and the routed insertion rose to 2.818 to
  3.060 ns.

The smaller boxes were dropped, because the insertion depends on the
tree's topology, which a small change of placement moves, and not on the
boxes themselves. The wait counters stay in boxes of 200 um.
