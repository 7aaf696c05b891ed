=================================
place-1: trial netlist, placement
=================================

Synthesis, floorplan, scan swap, grid, global placement, scan stitching and
detailed placement ran from a clean build folder on commit 8bf0e75 with
4 layout threads, in 76 s.

The synthesized netlist has 29,455 cells, 5,224 of them registers, and every
register became a scan flop after the floorplan. The core is
2,194.6 x 1,462.9 um (1.50 : 1) and 48% utilized after placement, counting
the macros.

Placed timing at the slow corner with ideal clocks meets every group. The
worst clk_px paths run from the sort memory's output into the sequencer's
and the resolve unit's index-word registers:

::

    u_resolve.word[0]$_DFFE_PP_/D                      9.364  7.943  1.421 (MET)
    u_union_find.u_sequencer.index_word[0]$_DFFE_PP_/D 9.366  7.935  1.431 (MET)

The worst reset recovery is 5.06 ns, through a long buffer chain from the
clk_px reset synchronizer, and the worst hold is +0.39 ns on ``cfg_rdata``.
The placer's congestion estimate lists 28 tiles with one or two tracks of
overflow, all around x = 1,160 um in the centre band, where the pass-through
bus crosses the union unit. Global routing has not run on this database.

Not checked here: clock tree, routing, parasitics and the revision-B hop
slack reserve.
