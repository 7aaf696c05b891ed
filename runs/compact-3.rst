..
   ==========================================================================
   compact-3.rst    Unloaded inverters and the clock trunk
   ==========================================================================

=================================================
compact-3: unloaded inverters and the clock trunk
=================================================

Runs compact-1 and compact-2 each ended with one inverter of timing-driven
placement that drove nothing (``rebuffer7536``, ``rebuffer16294``). The
unloaded-cell check was run on every stage of compact-2: two such cells
stood in the placed block, one was gone after the clock tree's repair, and
the other stayed to the end. The 125 MHz grade's placed block holds two as
well, which later repairs removed, and the base none.

1 Removal before legalization
=============================

A script that removes repair buffers driving nothing, with their empty
output nets (``flow/drop_unloaded.tcl``), first ran before legalization on
compact-1's settings. It removed three inverters, and the final block had
none. Legalization placed the block differently, and the tree builder's
topology with it. The trunk from clk_px to its first branch ran through an
inverter of drive 4 on 1,117 um of wire, and the sorter's gated branch,
325 registers from x = 25 to 1,021 um under a gate at x = 307 um, was six
levels deep::

    clock clk_px: 5175 registers, insertion 1.718 to 1.837 ns, skew 119 ps
    FAIL clk_px insertion delay 1.837 ns is over 1.70 ns

The typical and fast corners read 144 and 145 ps of skew.

2 Trunk sizing
==============

The stages between the clock pin and the tree's first branch carry every
clock pin, so their delay adds to every insertion alike. With
``CLOCK_TRUNK_SIZING`` the script after the tree gives them the largest
drive of their kind. On this placement it sized the root buffer from drive
8 to 16 and the trunk inverter from drive 4 to 16:

==================================  ==================  ==================
Own clock check                     Without             With trunk sizing
==================================  ==================  ==================
Slow, insertion                     1.718 to 1.837 ns   1.609 to 1.734 ns
Slow, skew                          119 ps              125 ps
Typical, skew                       144 ps              115 ps
Fast, skew                          145 ps              119 ps
==================================  ==================  ==================

Trunk sizing took 103 ps off the insertion, but the latest register still
lay 34 ps over the target.

3 Outcome
=========

The removal moved to the start of the clock tree stage, so that the
placement stays that of compact-1, whose tree met every target, and the
removed cells leave only their sites free. Trunk sizing stays, as a margin
against the topology that a placement change can give. Both form run
compact-4.
