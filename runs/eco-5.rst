=====================================================
eco-5: revision B as a metal-only change on spares
=====================================================

Revision B of release 1.1 added 139 new cells to the routed base, so it
needed base layers of its own. This run built the base with spare cells
(MRU Specification, section 7.6) and revision B on them by metal alone, and
tried two methods of mapping the guard onto the spares before the second
met timing. It then moved the spares behind the clock tree, which they had
upset. Every trial ran the whole base flow and the ECO stage at 8 layout
threads from the working tree that became commits c24df7c, 489e9f6,
7ce2e75 and 08f7ac2. The points, the patch and its comparison with revision B's unit
netlist on 7,168 patterns were the same in every trial. Slack is the
sign-off command's (``signoff run signoff/mru_eco.toml --only slack``)
unless it is marked as the flow's own extraction (``flow/eco_timing.tcl``
on the ECO flow's SPEF).

1 First method: nearest spares, then moves
==========================================

Each gate of the patch first took the free spare of its master nearest the
mean place of the cells that it connects to. With the guard area reaching
100 um beyond the threads' registers, the flow's extraction gave -0.392 ns
on cycle 1 of the find hop. The worst path ran from thread 3's address
through a NOR2B, an AOI22 and a NAND3B of bank 7's guard, placed 250 um
apart, into bank 7's SRAM address.

Moves of a gate to another free spare, and swaps of two gates of a master,
that shorten the nets (the bank guards' three times over) brought this to
-0.051 ns. A guard area reaching 150 um, with more spares of the guard's
masters, gave +0.518 ns on the flow's extraction, but -0.233 ns from the
sign-off command, on a path from thread 3's address through the guard to
thread 3's wait counter::

    3   100.2483    1.3159    1.1796    4.8959 ^ spare_g38_a22oi_1_0/Y (sg13g2_a22oi_1)
    1    23.6566    0.4283    0.7220    5.6179 v spare_g80_a21oi_1_2/Y (sg13g2_a21oi_1)

The AOI22 of drive 1 drove 100 fF to three loads. The sign-off command
prices such a net's wire higher than the flow's extraction, and the weak
gate's slow edge carried into the next one, so the gap between the two
readings was 0.75 ns here, against 0.13 ns in run eco-3, where repair had
sized the cells.

2 Second method: spare buffers and base margin
==============================================

A new net that spans over 150 um now takes a spare buffer. The first trial
took the free buffer nearest the gate wherever it lay, and the gate then
drove a long net to a buffer far away (-2.221 ns). With buffers only within
30 um of their gate, 29 of 39 such nets found none (-0.310 ns), so the
guard area got 48 BUF2 and 24 BUF4 in place of 16 and 8. The kept version
takes the nearest free buffer and then runs the moves and swaps again, with
the net from each gate to its buffer counted four times over, so that the
two end up side by side (-0.368 ns). The guard part of the worst path was
then 1.73 ns for six cells::

    1    12.8341    0.3054    0.3655    4.5899 ^ spare_g94_nor2b_1_1/Y (sg13g2_nor2b_1)
    2    39.6572    0.1445    0.3145    4.9044 ^ spare_g93_buf_2_3/X (sg13g2_buf_2)
    1    16.7847    0.2556    0.2373    5.1417 v spare_g66_a22oi_1_2/Y (sg13g2_a22oi_1)
    3    75.2753    0.2069    0.3579    5.4997 v spare_g52_buf_2_1/X (sg13g2_buf_2)
    1     9.1624    0.1674    0.2622    5.7619 ^ spare_g41_a21oi_1_3/Y (sg13g2_a21oi_1)
    2    19.4958    0.1406    0.1901    5.9520 v spare_g42_nor2b_1_1/Y (sg13g2_nor2b_1)

The rest of the path, from the grant to thread 0's wait counter in the IO
column, was the base's, which had kept about 1.2 ns of slack. No spare can
shorten it, so the base itself now keeps more. Setup repair in the base
aims at 1.8 ns of margin (``SETUP_SLACK_MARGIN``), which lifted those paths
and left the base's worst slack at 1.307 ns. A trial that also priced each
new load on a base net by its distance to the nearest base pin gave
-0.775 ns and was not kept.

3 Spare flops and the clock tree
================================

Up to here the spares went in before legalization, with their flops on the
clock. The base's own clock check then failed on the kept version::

    clock clk_px: 5195 registers, insertion 1.410 to 1.888 ns, skew 478 ps
    FAIL clk_px insertion delay 1.888 ns is over 1.70 ns
    FAIL clk_px register skew 478 ps is over 150 ps

The sign-off command's clock check passed, since its bounds are not the
specification's targets. A leaf branch of bank 4's read data registers got a
buffer of drive 1 with 92 fF (0.54 ns), and the earliest register was a
spare flop of the grid. Without the setup margin the tree was the same
(1.912 ns, 488 ps), so the spares were the cause. With the flops' clocks
tied off but the spares still placed before the tree, insertion was
1.727 ns, 157 ps later than release 1.1 throughout.

The spares now go in after the tree and its repair, into free sites with
every other cell locked (largest move 19.1 um), and the spare flops' clocks
are tied low. The tree came out at 1.483 to 1.605 ns and 122 ps. Revision B
then joins each used flop to a leaf. At the nearest leaf, the scan link from
a spare 51 um from its leaf buffer to the next flop in the chain missed hold
at the fast corner by 19 ps, and by 39 ps and 16 ps in two further trials,
since the ECO cannot add a delay cell. Each used flop now goes into its
chain ahead of a flop whose leaf it can join, and takes that leaf, so that
the link has no clock skew. The flops lie 13 to 87 um from their leaf
buffers, and the sign-off command's register skew of revision B was
127 ps.

4 Results
=========

==================================================  ==================  =========================
Trial                                               Spares in the base  Setup, func, slow
==================================================  ==================  =========================
Nearest spares, guard area +100 um                  604 and 222 ties    -0.392 ns (flow)
and moves and swaps                                 604                 -0.051 ns (flow)
Guard area +150 um, more guard masters              680 and 255 ties    -0.233 ns
Buffers at the nearest free spare buffer            680                 -2.221 ns
Buffers only within 30 um, more spare buffers       728 and 272 ties    -0.310 ns
Buffers kept beside their gates by the moves        728                 -0.368 ns
and 1.8 ns setup margin in the base                 728                 +0.494 ns
Spares after the tree, flops on the nearest leaf    728 and 276 ties    +0.136 ns, hold -0.039 ns
Flops ahead of a chain flop on their leaf           728                 +0.165 ns, hold +0.076 ns
==================================================  ==================  =========================

The kept version's figures are those of run spares-1, which built both
revisions from a clean checkout. No new net broke the antenna rules after
detailed routing in any trial, so no spare diode was used. On the last
trial the sign-off command's equivalence, frozen (with ``base_layers``),
clock, electrical, structure, antenna and routing checks passed, and so did
revision B's six own checks.
