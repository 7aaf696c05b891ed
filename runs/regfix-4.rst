..
   ==========================================================================
   regfix-4.rst    Revision B on the new base
   ==========================================================================

====================================
regfix-4: revision B on the new base
====================================

Revision B is built by the ECO stage on the routed base, as a metal-only
change on the base's spare cells. On the new base of the register-port fix
the stage first stopped, then gave a patched netlist unequal to revision
B's, and then missed setup. Every trial below ran the point search, the ECO
stage and the sign-off command's slack check (``--only slack``) on a
working build of the base, 8 layout threads.

1 Point search
==============

The search finds the nets that it connects the guard and the REVISION
decode to by their function over ports and registers. It stopped with::

    eco_points: no net carries the register read strobe

The strobe now includes the synchronized ``clk_cfg`` reset, as the fixed
access term does. The search then gave a patched netlist that differed from
revision B's on 51 registers, the sequencer's wait counters of banks 2 and
3 among them, and after a first fix on 3 registers of the sequencer
(``first_pending[0]``, ``[3]`` and ``[7]``). In those banks synthesis formed
the sequencer's loss of the bank from the external and union requests
alone, and the sequencer and its wait counter read that loss, where the
other banks read the grant. The guard now adds the starving threads to the
loss for those loads, and the threads keep the plain loss. A point must
also carry its request on the plain patterns, not only with the cut
points. With these rules the patched netlist equals revision B's on 7,168
patterns (commit 9ef16bf).

2 Timing
========

The table lists the trials after the search agreed with revision B.

============================================================  =========  ========  ============
Change                                                        Setup      Spares    Mean reach
============================================================  =========  ========  ============
Tap buffers within 90 um of their gate                        -0.977 ns  228       170 um
Starving flags weighed at a quarter, buffers for far loads    -1.138 ns  233       184 um
Guard area widened by 300 um, 1.5 times its cells             -0.351 ns  223       145 um
Guard area as it was, a cluster beside each bank's chain      +0.028 ns  201       93 um
============================================================  =========  ========  ============

Mean reach is the mean distance of a used spare from the cells that it
connects to. The worst path ran from thread 3's state through its request
at bank 0, the guard, the bank's priority chain and the grant logic into
bank 0's read strobe register. In the first trial the guard's gates stood
340 to 580 um east of bank 0's chain, by the threads, and the request's
gate of drive 1 drove 129 fF where the base gives it 23 fF::

    3  128.7971    1.6756    1.5911    6.3121 ^ _23968_/Y (sg13g2_nor2_1)
    1    4.9460    0.3468    0.3673    6.6794 v spare_g34_a22oi_1_4/Y (sg13g2_a22oi_1)

The spares plan placed the guard's cells around the threads, widened by
150 um, where the chains lay on release 4.0's base. On the new base the
chains of the western banks lay up to 300 um outside that area. Each bank
now has a cluster of 33 spare cells at the median place of the logic ahead
of its pending registers (commit c66c31f), and the guard's gates stand
there.

3 Effect on the base
====================

The clusters are added with the other spares after the clock tree, with
every other cell locked, so the tree stays as built. The figures of the
base's own checks, before and after:

==================================  ======================  ======================
Own check                           Without the clusters    With the clusters
==================================  ======================  ======================
Insertion, slow                     1.588 to 1.695 ns       1.585 to 1.691 ns
Register skew, slow                 107 ps                  106 ps
Hop cycle 1 slack                   2.546 ns                2.286 ns
Spare cells and tie cells           736 and 219             1,000 and 318
==================================  ======================  ======================

Revision B keeps 28 ps of setup slack, against 0.135 ns in release 4.0.
Fourteen base nets whose new loads stand over 150 um from their gate of
drive 1 found no free spare buffer within 90 um and keep those loads.
