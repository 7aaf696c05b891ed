=====================================================
place-2: the wait counters in the IO column
=====================================================

The last 5 ns of revision B's worst path in run spares-1 are the base's: a
bank grant reaches thread 3's wait counter in the IO column, west of the
macros, through a NOR2B of drive 1 that drives 121 fF in 1.47 ns. This run
looked for what holds the counters there and tried to hold them beside
their threads by placement guidance alone. It is not resolved: the counters
moved, but revision B's worst path did not improve.

1 Cause
=======

In the release-5 placement (the same in the builds of run corr-1, whose
changes come after placement) every wait counter lies 950 to 1,730 um from its thread.
The table gives the median places of the counters and of each thread's
state, address and trail registers.

========  ====================  ====================  ==========
Thread    Wait counter (um)     Thread (um)           Distance
========  ====================  ====================  ==========
0         198, 917              1111, 696             1,134 um
1         146, 673              1375, 454             1,448 um
2         126, 937              1291, 378             1,725 um
3         237, 898              1161, 869             952 um
========  ====================  ====================  ==========

The eight bank ports' own wait maxima lie there too (median 175, 747 um),
as do the engine's longest-wait register (160, 1041 um) and the control
unit's snapshot of it (155, 1119 um), below the register port's pins at
the north-west corner. No region or pin holds any of them, and the
base gave the timing-driven placer no critical net among them (2.67 ns of
slack at the counters at sign-off).

The pull is the longest-wait logic. Each cycle the engine compares its
register plus one with every thread's wait counter and every bank port's
wait maximum, twelve 16-bit equality compares. Each counter bit drives its
own increment logic and one XNOR of that compare (``_31021_`` beside
``wait_count[5]``), and the 16 bits of the register plus one fan out to
the compares of all twelve sources. The thread reaches its counter by a single step-or-clear net
(a bank request without its grant) and the reset. About 200 flops and
their compare trees thus form one tightly joined group that is tied to the
threads and banks by a few nets each. The placer packs such a group into
free space, and the free space is the IO column, since the centre band is
the densest part of the core. The snapshot beside the register port keeps
it at the west edge.

2 Trials
========

Both trials added a region in ``flow/regions.tcl`` at the centre of the
node-store banks, found from the macros. They were built from the working
tree on top of commit 45e0c2f (run corr-1).

* Longest-wait register alone, 100 um box. The register moved to the
  centre (1204, 762 um), but the counters, the compare trees and the
  register's incrementer stayed in the IO column, 930 to 1,300 um from
  their threads. The clock tree then came out with 308 ps register skew
  (own check), against the 150 ps target.
* Longest-wait register and the four threads' counters, 150 um box (80
  cells). The counters moved to 142 to 619 um from their threads, and the
  tree met its targets (145 ps by the own check, 158 ps at sign-off). The
  bank ports' maxima left the IO column (median 982, 1164 um).

The second trial was built twice, with the 1.8 ns margin behind the bank
grants only (run margin-1) and with it on every path. Slack is the
sign-off command's.

==========================================  ===============  ===============  ===============
Figure                                      45e0c2f base     Region, narrow   Region, wide
                                                             margin           margin
==========================================  ===============  ===============  ===============
Counter to thread, largest                  1,725 um         619 um           619 um
Base setup slack                            +1.315 ns        +0.782 ns        +1.379 ns
Base register skew (own check)              109 ps           145 ps           123 ps
Revision B setup slack                      -0.652 ns        -1.556 ns        -2.317 ns
Standard-cell area                          622,760 um2      622,439 um2      622,827 um2
==========================================  ===============  ===============  ===============

With the counters beside their threads, revision B's worst path no longer
ends at a counter. The ECO stage hung its spares 350 to 500 um from base
gates of drive 1 that it taps, and those nets now set the worst paths::

    1.267    3.747 v _25409_/Y (sg13g2_nand2_1)
    1.448    5.195 ^ _26971_/Y (sg13g2_nor2_1)
    1.545    7.459 ^ spare_g37_a21oi_1_3/Y (sg13g2_a21oi_1)

With the narrow margin, the base's own worst path became the longest-wait
loop from the register at the centre to the bank maxima in the north and
back (+0.782 ns), on inverters of drive 1 that drive 108 to 137 fF.

3 Result
========

The region change was not kept. The counters can be held beside their
threads, but on each new base the ECO stage's mapping onto spares sets
revision B's slack, and it varied from -0.65 to -2.32 ns between layouts
whose counters lie close or far. The wait counters are one cause of the
long tail of the spares-1 path, not the one that decides revision B.

In the RTL, a per-thread maximum register, as each bank port already has,
would give every counter a neighbour of its own in its unit, and the
engine would compare twelve registers rather than twelve counters. That
is an RTL change and was not tried.

4 Not checked
=============

Only the slack and clock checks of the sign-off command were run on the
trials, not the full sign-off. The ECO stage's spare
placement, which now decides revision B, was not changed.

5 Fix on the gated base
=======================

On the gated base a box of 200 um per thread, around the mean place of
that thread's other registers in a first global placement, holds each
thread's wait counter, and the block is placed again
(``flow/thread_regions.tcl``, commit 74eb5be). The longest-wait register
stays beside the control's snapshot. The base's hop cycle 1 went from
1.963 to 3.622 ns, and the ECO stage's loss-count spares, which the stage
now also holds within 250 um of their thread, map beside the threads. The
figures are in run gating-2.
