=====================================================
corr-1: the flow's parasitics against sign-off's
=====================================================

Run spares-1 read revision B's worst setup path at +0.728 ns from the
flow's own extraction and at +0.165 ns from the sign-off command, so the
ECO stage judged its spares on wires that were too fast. This run compared
both readings path by path on the release-5 databases, found where they
part, and rebuilt both revisions with the flow's parasitics set to match.
Every timing below is at the slow corner, read by OpenSTA on the sign-off
command's own database, with either the flow's SPEF or the sign-off
command's.

1 Cause
=======

The base agreed (+1.276 against +1.281 ns) because its worst paths are SRAM
reads, 7.7 ns of macro delay and short wires. Over all 12,507 setup
endpoints of the base the flow read up to 0.635 ns more slack, and on
revision B's 100 worst paths 0.459 ns more at the median. Clock latency,
CRPR (0.032 against 0.034 ns) and the derates of the constraints were the
same in both. Stage by stage every load was larger at sign-off, so every
cell was slower, on the data path and on both clock paths. The last two
cells of revision B's worst path, flow then sign-off::

    0.0722    0.7323    0.7418    7.1562 ^ _29142_/Y (sg13g2_nor3_2)
    0.1096    1.4063    1.3556    8.5118 ^ _46524_/Y (sg13g2_nor2b_1)

    83.9034    0.8439    0.8399    7.5980 ^ _29142_/Y (sg13g2_nor3_2)
    121.0868   1.5455    1.4703    9.0684 ^ _46524_/Y (sg13g2_nor2b_1)

Both extract with the same rules file of the kit, but they part twice:

* Corner. The sign-off command writes its slow-corner SPEF with
  ``*C_UNIT 1.12 PF`` (max RC), the flow's final report writes nominal
  capacitance (``*C_UNIT 1 PF``) and reads it at every corner. Net by net
  the sign-off capacitance was 1.096 times the flow's at the median (18,422
  nets over 5 fF).
* Via resistance. The platform's wire script sets 2 ohms a cut, and the
  extraction takes cut resistance from the database, where the technology
  LEF and sign-off have 20 ohms. A 1,222 um net with 69 cuts read 673 ohms
  in the flow and 1,920 at sign-off.

Read with its capacitance scaled by 1.12, the flow's own SPEF gave
+0.175 ns on revision B, within 10 ps of sign-off. Sign-off's SPEF at
nominal capacitance gave +0.719 ns. The corner accounts for nearly all of
the gap, the vias for about 10 ps on this path.

2 Fix
=====

The final report now extracts with a copy of the kit's rules whose
coupling and fringe capacitances are raised by 12% (``flow/final_rules.tcl``,
run before the final report), and with the LEF's via resistance
(``flow/parasitics.tcl``). The ECO stage reads the SPEF of that report and
routes with the same via resistance.

Two trials also gave the new via resistance to the estimates of the flow
(commit 45e0c2f and a working tree before it):

* To every stage, the tree builder included. The tree came out with
  243 ps register skew at sign-off (223 ps by the project's clock check,
  against its 150 ps target).
* To the repairs after the tree only (commit 45e0c2f). The tree met its
  targets (109 ps), the base met timing at +1.315 ns at sign-off, and the
  flow and sign-off agreed within 0.13 ns on every endpoint. But the base
  came out different, and revision B on it missed by 0.652 ns at sign-off
  (-0.640 ns in the flow). Its worst path again ran from a thread through
  a bank's guard into a wait counter in the IO column, on base cells of
  drive 1 that the ECO loads::

      107.9193    1.4721    1.2872    8.4673 v _46658_/Y (sg13g2_nand3b_1)
      258.0898    1.0578    1.3339    9.8012 ^ rebuffer11315/Y (sg13g2_inv_2)

The repairs therefore keep the platform's values (commit 1ef0b30), and
the base layout stays that of release 5, DEF for DEF.

3 Results
=========

The table compares the release-5 build with the build of the kept change
(commit 1ef0b30) and with the trial of commit 45e0c2f, both revisions
each, with the ECO stage rerun on each base. Differences are the flow's
slack minus sign-off's, per endpoint. The base DEF of 1ef0b30 equals
release 5's, so its sign-off figures are those of release 5.

==========================================  ===============  ===============  ===============
Figure                                      Release 5        1ef0b30          45e0c2f
==========================================  ===============  ===============  ===============
Base setup, flow / sign-off                 +1.276 / +1.281  +1.275 / +1.281  +1.305 / +1.315
Base, all endpoints, median difference      +0.043           -0.005           -0.005
Base, all endpoints, 95% within             0.337            0.058            0.056
Base, all endpoints, largest difference     +0.635           +0.128           +0.131
Revision B setup, flow / sign-off           +0.728 / +0.165  +0.124 / +0.154  -0.640 / -0.652
Revision B, 100 worst, median difference    +0.459           -0.008           -0.026
Revision B, 100 worst, largest difference   +0.610           -0.085           -0.052
Base cells                                  37,906           37,906           37,430
==========================================  ===============  ===============  ===============

All slacks and differences are in ns. With the kept change the flow and
sign-off agree within 0.13 ns on every endpoint of both revisions and
within 0.09 ns on their 100 worst paths, where release 5 was 0.61 ns
apart. The base is unchanged and meets timing (+1.281 ns), and revision B
meets at +0.154 ns, 11 ps below release 5 since its ECO routes now see the
LEF's vias.

4 Not checked
=============

Only the slack and clock checks of the sign-off command were run on the
new databases. The repairs still estimate wires with the platform's via
resistance and the kit's nominal capacitance, so they remain optimistic on
long nets; the estimate rules are named in tools/. Repair on the sign-off
values waits for an ECO stage that holds revision B on a changed base (run
place-2). Hold in the flow's own reports is now read at the fast corner
with the slow corner's capacitance. The remaining differences of up to
0.13 ns on single endpoints were not traced.
