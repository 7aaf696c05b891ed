..
   ==========================================================================
   wait-1.rst    What pulls the 125 MHz grade's wait counters west
   ==========================================================================

==========================================================
wait-1: what pulls the 125 MHz grade's wait counters west
==========================================================

In run grade-3 each thread's wait counter stands 814 to 1,109 um from its
thread. This run traced the pull on the grade's own databases, copied from
the build of run grade-3 (routed DEF md5 ``66db010c``), and tried two ways
of holding the counters at home. The trace read ``3_2_place_iop.odb``,
``3_3_place_gp.odb`` and ``3_place.odb`` in sessions of the layout tool. The
trials repeated the grade's global placement from ``3_2_place_iop.odb`` with
the flow's arguments on a copy in which one class of connection was cut. The
grade's flow was then run to GDS and its own clock check for thirteen
settings and placement seeds, each in a build folder of its own, on 2 or 4
layout threads. The flow on 4 threads repeats run grade-3 exactly (same
counter distances, clock figures and paths), so the figures below differ
from grade-3's only by the setting named.

1 The counter and its nets
==========================

The counters lie in the IO column west of the sort memory, not at the bank
ports. Thread 2's bits stand at x = 233 to 282 um and y = 811 to 888 um,
and its other registers around (1358, 705) um. In the netlist before placement a
counter is a block of 16 flops and 47 gates of increment and clear logic
(1,464 um2, thread 2). The nets that leave the block are listed below.

==========================  ======  =====  ====================================================
Net                         Nets    Pins   Other end (grade's global placement)
==========================  ======  =====  ====================================================
Counter bit to compare      16      4-7    one XNOR of the longest-wait compare beside the bit,
                                           bit 0 also the loss count at (690, 754) um
Compare input, max_wait+1   16      6-7    driven at (177, 1121) um beside ``max_wait``, loaded
                                           by the compare gates of the other sources
Clear                       1       17     thread's request and grant logic, (1239, 802) um
Gated clock                 1       137    thread's clock gate (1380, 697) um, 120 registers
Reset                       1       1,211  one branch of the clk_px reset, buffered in placement
Scan enable                 1       5,257  every scan flop, buffered in placement
==========================  ======  =====  ====================================================

Thread 2's bit 0 shows the two cones. Its D input comes from ``_45104_``
(a21oi, 269, 819 um), fed by the bit itself, the carry gate ``_45101_``
(258, 853 um, 8-pin net) and the clear inverter ``_45103_`` (267, 820 um,
9-pin net), whose input arrives on a 6-pin net from an inverter at (1239,
802) um in the thread. Its Q net (7 pins) loads three increment gates beside
it, the scan input of the next flop in its chain (280, 836 um), the
loss-count gate at (690, 754) um and the compare XNOR ``_28131_`` (240, 826
um). The XNOR's other input is the 7-pin net of ``max_wait`` + 1 bit 0, and
its output runs through a NAND4, NOR4 and AND4 at x = 220 to 236 um to the
enable of ``max_wait`` at (160 to 225, 1110 to 1139) um. No SRAM pin and no
bank read data reach the block.

The longest-wait group as a whole sits in the IO column (x < 314 um): 59 of
the 64 thread counter bits, 366 of the 384 bank-port wait registers and all
16 bits of ``max_wait``. The IO column holds cells at 0.24 of its area and
the rest of the core at 0.29 after global placement.

2 What pulls
============

The placer's wirelength model pulls each net's end pins with a force that
does not grow with the net's length, so a block goes where most of its nets
point. Summed over each counter block and its compare gates in the grade's
global placement, the sixteen ``max_wait`` + 1 nets pull west by 2.2 to 8.2
units (one unit is one net pulled at full stretch), the compare outputs by a
further 0.4 to 1.7. Towards the thread there are the gated clock (1.0) and
the clear (0.8 to 2.0). The reset and scan-enable buffers, built by the
timing repair during placement around the counters' place, pull either way
(-2.9 to +0.7).

Each class of connection was cut in turn in a copy of the database, for all
four threads, and the grade's global placement repeated. The distances are
after global placement.

==============================================  =================  ==========================
Trial                                           Counter distance   Counters' place
==============================================  =================  ==========================
Grade's placement repeated                      811 to 1,110 um    IO column
Timing mode off                                 852 to 1,121 um    IO column
Reset pins cut (64)                             809 to 1,108 um    IO column
Scan enable pins cut (64)                       836 to 1,103 um    IO column
Gated clock pins cut (64)                       834 to 1,069 um    IO column
Loss-count loads cut (4)                        834 to 1,096 um    IO column
Clear logic inputs cut (31)                     940 to 1,094 um    IO column
Snapshot inputs from ``max_wait`` cut (16)      935 to 1,061 um    IO column, further south
Compare inputs cut (69)                         739 to 1,154 um    IO column, thread 3 below
                                                                   the north banks
Compare and clear cut                           443 to 955 um      below the north banks
Target density 0.6                              540 to 695 um      below the north banks
Target density 0.8                              456 to 531 um      east of the sort memory
==============================================  =================  ==========================

No single connection holds the counters west. Timing weights play no part:
the database keeps no net weight after placement, the log gives only the
reweighting's worst slack (-0.499 ns at iteration 170), and placement
without the timing mode gives the same places. The scan chains are stitched
by location after global placement (``flow/scan_stitch.tcl``), and before
that each scan input loops back from its own flop, so they follow the
counters and do not move them. Reset, scan enable and the loss count do not
move them either, and the enable of the thread's clock gate reaches the
counter only through the gated clock.

The cause is that a counter is tied to its thread by only two nets, the
gated clock and the clear, whose pull of about two units cannot hold a block
of 1,464 um2 against spreading from the crowded centre band. The sixteen
compare nets then pull it to the longest-wait compare, and the whole group,
loosely tied to the threads and banks, settles in the IO column, the least
filled part of the core. With the compare cut the counters float into other
empty room rather than home, which fits the copies of run grade-2 leaving
them as far. This agrees with run place-2 on the 100 MHz base. That run also
named the snapshot as the anchor at the west edge, but in the grade the
group stays in the IO column without it.

3 Weight on the gated clock
===========================

A trial script gave each thread's gated clock net (the net on its counter
bits' clock pins, 137 pins) a weight in the database before global placement
and set it back to 1 after, so that later steps saw plain nets. The weight
is read by the placer. Weighting the nets that enter the block from the
thread's logic (4 to 32) left the counters 581 to 1,086 um away, since the
clear reaches the thread through further gates of weight 1. The gated clock
is a single net from the thread's clock gate. With it the counters came home
above a weight of 16 (distances after global placement):

=======  ====================  ==========================================
Weight   Counter distance      Counters' place
=======  ====================  ==========================================
1        811 to 1,110 um       IO column
4        734 to 1,099 um       IO column
8        345 to 516 um         below the north banks
16       323 to 394 um         below the north banks
24       129 to 187 um         beside the threads
32       130 to 156 um         beside the threads
64       99 to 138 um          beside the threads
=======  ====================  ==========================================

Weight 32, twice the compare's sixteen nets, and the boxes of
``flow/thread_regions.tcl`` that the base uses (``THREAD_REGIONS = 1``) were
built through GDS with the grade's flow. For weight 32
the placement report reads:

::

    report_place: thread 0 wait counter 158 um from the thread's registers (farthest bit 170 um)
    report_place: thread 1 wait counter 148 um from the thread's registers (farthest bit 166 um)
    report_place: thread 2 wait counter 129 um from the thread's registers (farthest bit 149 um)
    report_place: thread 3 wait counter 149 um from the thread's registers (farthest bit 170 um)

The own clock check failed on it:

::

    clock clk_px: 5175 registers, insertion 1.692 to 1.860 ns, skew 168 ps
    FAIL clk_px insertion delay 1.860 ns is over 1.70 ns
    FAIL clk_px register skew 168 ps is over 150 ps
    FAIL u_sram_hist.u_macro/A_CLK is +106 ps from its capture registers, outside -100 to +100 ps

The table compares the builds. Routed setup and hold are the open timer's on
the layout tool's own parasitics (slow corner, and fast for hold), not the
sign-off command's.

===================================  ================  ================  ================
Figure                               grade-3           Boxes             Weight 32
===================================  ================  ================  ================
Counter distance (placement report)  814 to 1,109 um   123 to 312 um     129 to 158 um
Placement WNS / TNS                  -0.493 / -42.88   -0.492 / -43.14   -0.492 / -42.63
Global route setup slack             +0.133 ns         +0.172 ns         +0.225 ns
Global route capacity                1 edge over,      1 edge over,      2 edges over,
                                     free tracks       free tracks       free tracks
Routed setup, worst                  +0.167 ns         +0.169 ns         +0.205 ns
Routed setup, counters / max_wait    +1.215 / +1.298   +1.195 / +1.098   +1.072 / +1.180
Routed hold, fast corner             +0.070 ns         +0.068 ns         +0.057 ns
Hop cycle 1                          1.356 ns          1.527 ns          1.376 ns
clk_px insertion                     1.400-1.522 ns    1.650-1.833 ns    1.692-1.860 ns
Register skew (own check)            122 ps, pass      182 ps, fail      168 ps, fail
===================================  ================  ================  ================

With weight 32 the worst path at global route became the compare into
``max_wait`` (+0.225 ns). Routed, the same path reads +1.180 ns.

The clock tree is not decided by the counters' place. Its insertion and
skew moved with every small change of placement, and three other seeds of
the placer on the grade's own settings missed the clock check as well. The
next table gives all thirteen builds (seed 1 is the flow's).

=====================  =================  ==================  ==========  ==============
Build                  Counter distance   clk_px insertion    Skew        Clock check
=====================  =================  ==================  ==========  ==============
grade-3, seed 1        814 to 1,109 um    1.400-1.522 ns      122 ps      pass
Grade, seed 2          879 to 1,074 um    1.569-1.779 ns      211 ps      fail
Grade, seed 3          889 to 1,088 um    1.747-1.891 ns      144 ps      fail, insertion
Grade, seed 4          891 to 1,122 um    1.424-1.598 ns      174 ps      fail
Weight 2               850 to 1,085 um    1.561-1.696 ns      136 ps      pass
Weight 4               737 to 1,100 um    1.759-1.965 ns      206 ps      fail
Weight 24              132 to 188 um      1.487-1.763 ns      277 ps      fail
Weight 32, seed 1      129 to 158 um      1.692-1.860 ns      168 ps      fail
Weight 32, seed 2      149 to 334 um      1.508-1.634 ns      126 ps      pass
Weight 32, seed 3      247 to 352 um      1.536-1.677 ns      140 ps      fail, sort
                                                                          memory -1114 ps
Weight 32, seed 4      131 to 157 um      1.621-1.783 ns      162 ps      fail
Weight 64              104 to 139 um      1.510-1.681 ns      171 ps      fail
Boxes                  123 to 312 um      1.650-1.833 ns      182 ps      fail
=====================  =================  ==================  ==========  ==============

With the counters far, two of six builds passed the clock check and three
met the skew target. With the counters home, one of seven passed and two met
the skew target. Weight 32 on seed 2 passed with routed setup +0.202 ns,
hop cycle 1 at 1.162 ns and the compare into ``max_wait`` at +0.900 ns.
Weight 48 (114 to 166 um) stopped at global route with -0.131 ns, below the
flow's floor of -0.10 ns. Its failing path was not read.

Weights of 24, 32 and 64 remove the pull with no loss of routed setup, but
on the flow's own seed weight 32 turns the grade's passing clock check into
a miss, and a layout that passes needs a lucky draw with or without it.
Neither the weight nor the boxes was kept, so the grade still places without
them, and the trial script was not committed. The grade's clock tree meets
its targets on one seed in four, which is the weakness to work on before the
counters are moved.

4 Not checked
=============

The sign-off command was not run on any trial, and the SPEF that the open
timer read is the layout tool's, not the sign-off extraction. Why the tree
moves by up to 0.44 ns of insertion between placements that differ this
little was not traced. Four seeds a setting are too few to tell whether the
counters' place changes the chance of meeting the skew target. Whether
OpenROAD's own placer reads the net weight was not tried.
