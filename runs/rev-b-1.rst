..
   ==========================================================================
   rev-b-1.rst    Revision B's setup and capacitance misses on the gated base
   ==========================================================================

=========================================================
rev-b-1: revision B's misses on the gated base
=========================================================

Run release-6 left revision B on the gated base with setup slack -0.432 ns
on three paths and one buffer at 302.9 fF against its limit of 300 fF. This
run found the cause of each and fixed it in the ECO stage's point search and
in the base's flow. Every build ran in a working build folder on 8 layout
threads (``make gds``, ``make eco eco-report``, ``make clock-report``); the
sign-off figures are those of ``signoff run --only equiv,frozen,timing``,
which ``make eco-report`` runs. The builds of sections 3 and 4 ran in a
second checkout with its own build folder.

1 Setup: the lost cycle read beside the wait counter
=====================================================

All three failing paths of run release-6 start at thread 3's address, cross
a bank's bank select and revision B's guard into the priority chain, and
reach thread 2's lost cycle at ``_45928_`` (nor2_1), beside the grant logic
at (1062, 707) um. That gate drives the lost cycle 430 um north to the
inverter ``_45929_`` beside thread 2's wait counter at (1123, 1138) um. The
point search had taken the inverter's net as the loss count's input, since
it had the most free fanout of the nets that carry the lost cycle, so the
new wires ran 450 um back south to the loss-count spares beside the thread:

============================  ==========  ==========  ==========  ==========
Stage on the worst path       Cell        Load (fF)   Delay (ns)  Arrival
============================  ==========  ==========  ==========  ==========
``_45928_`` lost cycle        nor2_1      123.6       1.361       9.208
``_45929_`` its complement    inv_1       95.4        1.228       10.436
``spare_g68_nor2b_1_5``       nor2b_1     15.3        0.474       10.910
============================  ==========  ==========  ==========  ==========

The wait counters stand 300 to 400 um from the mean place of their threads'
other registers: the boxes of ``flow/thread_regions.tcl`` follow the first
placement, and the second one moved the threads (MRU Specification, section
7.7). Each thread's lost-cycle net spans 375 to 590 um on a gate of drive 1.

Two changes of ``flow/eco_points.py`` follow:

* Step 1: the loss count reads the copy of the lost cycle, in either
  polarity and with room for two loads, driven nearest the thread's home.
  For thread 2 that is ``_21861_`` on ``_45928_``, 172 um from the home,
  in place of ``_21862_`` 390 um away. The nor2_1 then drove 169.7 fF, its
  own wire to the wait counter and the new loads, in 1.80 ns, and thread
  2's wait counter bits failed instead (14 endpoints).
* Step 2: a base net that a logic gate of drive 1 already carries over
  150 um passes its new loads to a spare buffer within 60 um of that gate.
  Five nets qualified: the four threads' lost cycles and one inverter's net
  (``net18603``, 344 um).

===============================  ==============  ==============  ==============  ==============
Figure (revision B)              release-6       Step 1          Step 2          Step 2 on the
                                 (74f8027)       (working tree)  (8d0ecae)       repaired base
                                                                                 (00169bf)
===============================  ==============  ==============  ==============  ==============
Setup slack, sign-off (ns)       -0.432          -0.353          +0.137          +0.142
Endpoints missing, total (ns)    3, -0.829       14, -2.792      0               0
Setup slack, flow (ns)           -0.468          -0.343          +0.137          +0.146
Hop cycle 1 slack, flow (ns)     0.746           0.626           0.790           0.811
Hold slack, sign-off (ns)        +0.031          +0.031          +0.030          +0.030
Worst load, rebuffer13817 (fF)   302.9           304.8           306.7           passes
Spares used                      181             180             182             182
Cells added and moved            0 + 0           0 + 0           0 + 0           0 + 0
Equivalence, frozen              pass            pass            pass            pass
===============================  ==============  ==============  ==============  ==============

Revision B's worst path after step 2 ends at thread 2's wait counter bit 0
(+0.142 ns): the guard lies on the base's grant path, which the wait
counter reads through the 430 um wire of ``_45928_``.

2 Capacitance: a base buffer at its limit
==========================================

``rebuffer13817``, a buf_1 of the base's setup repair at (813, 559) um,
drives a 1,305 um net to four loads, two of them 550 um north-east. The
base's sign-off read 299.9 fF against 300 fF, so any reroute near it broke
the limit: revision B's route, which does not touch its pins, lengthened
the net by 15 um to 1,320 um (302.9 to 306.7 fF over the builds above).
On the global routes, where the base's repair looks, the same net had
194.9 fF (wire 184.0 fF), so no margin of that repair that spares the
rest of the block catches it.

3 Fixes tried in the base
=========================

========================================  ===========  ==============  =========================
Base build                                Gates sized  Register skew   Result
                                          or buffered  (own check)
========================================  ===========  ==============  =========================
Base of run release-6                     --           141 ps          buf_1 at 299.9 fF
Repair on global routes, margin 25%       106 + 16     153 ps          skew over 150 ps
  (in place of 15%)
Drive-1 gates over 175 fF on the global   45           152 ps          skew over 150 ps
  routes sized up
Drive-1 gates over 270 fF on the          1            141 ps          adopted (00169bf)
  detailed routes sized up
========================================  ===========  ==============  =========================

Both changes before detailed routing moved other nets' global routes, and
the latest registers, the pass-through's output stage behind its second
gate, came 10 ps later (1.573 to 1.583 ns) while the earliest stayed at
1.431 ns. The adopted step (``flow/route_repair.tcl``, MRU Specification,
section 7.8) extracts the detailed routes as sign-off does at the slow
corner (the kit's rules, capacitance times 1.12), finds one gate over
270 fF (``rebuffer13817``, 293.9 fF), sizes it to buf_2 with every other
cell locked and routes its two nets again. No other cell moved, the detailed
router reported no violation and no antenna, the clock nets kept their
wires, the own clock check read the same 141 ps and insertion 1.432 to
1.573 ns, and the flow's setup slack stayed at +1.282 ns. The routed DEF of
the second checkout and of the main build folder were byte for byte equal.

4 Not done
==========

* The wait counters still stand 300 to 400 um from their threads, and each
  thread's lost cycle crosses that distance on a gate of drive 1 in the
  base. Holding the counters where the threads finally stand was not tried.
* The load repair covers gates of drive 1 only. In the base of run
  release-6, by the flow's final extraction, no gate of drive 2 or more
  carried over about 58% of its limit (a buf_2 at about 350 fF against
  600 fF).
