..
   ==========================================================================
   compact-1.rst    First floorplan of the compact derivative
   ==========================================================================

=============================================
compact-1: first floorplan of the compact die
=============================================

The first floorplan of the compact derivative (MRU Specification, section
13) placed the base's macro arrangement in a die of 1,966.08 x 1,209.60 um
(2,378,170 um2), with 40 um bank channels, bank-port strips of 100 um and
the north pins at 1.44 um in an IO column of 148.80 um. Each thread's wait
counter was held in a box of 200 um around its thread, as in the base
(section 7.7). The run went to GDS, and its routed tree was judged by the
own clock check at each corner. Setup repair kept 0.3 ns of margin.

1 Legalization
==============

The first placement stopped in legalization::

    [INFO DPL-0035]  u_union_find.g_thread\[0\].u_thread.wait_count\[10\]$_DFFE_PP0P_
    [INFO DPL-0035]  u_union_find.g_thread\[0\].u_thread.wait_count\[4\]$_DFFE_PP0P_
    [ERROR DPL-0036] Detailed placement failed.

The four threads stand within 100 um of each other in this core, so the
boxes overlap, and the legalizer found no site for two of thread 0's counter
bits that lay in another thread's box. In the base the threads stand apart.
The boxes now guide the second global placement only and are dropped before
legalization (``THREAD_REGIONS_DROP``), so each counter moves just to the
nearest free site.

2 Placement and routing
=======================

The figures below are those of the placed and routed block.

==================================================  ==============================
Figure                                              compact-1
==================================================  ==============================
Core, aspect, utilization (floorplan check)         1,935.36 x 1,179.36 um, 1.64,
                                                    67.8%
Bank-port strips, density                           45.4% to 54.5%
Pass-through stage registers, farthest from pin     134 um
Wait counters from their threads                    92 to 190 um
Setup at placement and at global route              met (no negative slack)
Global-route overflow                               none (one edge over its
                                                    adjusted capacity, with free
                                                    tracks)
Balance step, spread before and after               166.4 and 121.1 ps
Own clock check, slow (skew, insertion)             121 ps, 1.433 to 1.554 ns
Own clock check, typical and fast (skew)            112 and 106 ps
Own check of unloaded cells                         FAIL, ``rebuffer7536``
                                                    (``sg13g2_inv_1``) drives
                                                    nothing
==================================================  ==============================

The picture of the placed block is ``doc/images/compact_placed_a.png``. The
boxes keep every other cell out during the second global placement, and
their union left a hole of about 220 x 320 um in the centre band, east of
the sort memory, in which only the 64 counter flops and their logic stand.
The placer packed the rest of the band tighter around it, and still routed
without overflow.

3 Outcome
=========

The layout met its clock targets at every corner, but one repair inverter
of timing-driven placement drove nothing in the final block, which the
unloaded-cell check fails. The boxes were made smaller in run compact-2 to
close the hole. The same placement, with the unloaded inverter removed
before the clock tree, became run compact-4.
