..
   ==========================================================================
   skew-6.rst    East pass-through gate with its stage, not adopted
   ==========================================================================

=======================================================
skew-6: east pass-through gate with its stage (dropped)
=======================================================

With the balance step of run skew-5 the 100 MHz base reads 138 ps at the
slow corner, but the east pass-through stage stays the latest group and
reads 156 ps at the fast corner, since its gated branch runs 2 mm from the
gate beside the clock pin. This run put the east stage's gate among its
registers, so that the ungated tree carries the clock to the east column,
in two ways. Neither was adopted. Every build started from release 3.0's
design files (commit 226e6d0) with the balance step of run skew-5 at a
125 ps window. Each layout was judged by the own clock check and by the
sign-off command's timing checks alone.

1 Gate held in the east stage's region
======================================

The east gate joined the east stage's placement region, so the whole block
was placed again (builds ``exp-s6`` and ``exp-s7``). The second build also
counted the SRAM clock pins in the balance step's window, after the sort
memory's clock had come out 157 ps after its capture registers in the
first. A third build of the same scripts gave the same placed DEF.

===============================  ====================  ====================
Figure                           exp-s6                exp-s7
===============================  ====================  ====================
Spread before the step           179.0 ps              236.0 ps (SRAM in)
Own check, register skew         126 ps                125 ps
Own check, insertion             1.508 to 1.633 ns     1.508 to 1.633 ns
SRAM clock offsets               -1 to +157 ps, FAIL   -1 to +54 ps
Sign-off arrivals, slow          125.5 ps              125.3 ps
Sign-off arrivals, typical       114.0 ps              116.5 ps
Sign-off arrivals, fast          122.4 ps              124.3 ps
Sign-off setup, slow             +1.127 ns             +1.267 ns
Sign-off hold, fast              +0.064 ns             +0.068 ns
===============================  ====================  ====================

The clock met every target at every corner, but revision B could not be
built on this base. In the new placement more of the base nets that
revision B loads span over 150 um on gates of drive 1, so the ECO stage
asked for eight tap buffers beside those gates, where release 2.0's
placement needed five. The base's 60 spare buffers of drive 2 were all
taken::

    eco_points: no free spare of sg13g2_buf_2 for eco_tap_5_buffer

With a trial fallback to the 36 spare buffers of drive 4 the stage still
found none within 60 um of the seventh tap's gate. Making revision B fit would have
meant loosening the ECO stage's rules for a layout whose whole placement
had moved, so the form was dropped.

2 Gate moved after placement
============================

With release 2.0's placement kept, the clock tree step moved the east gate
2,169 um to the mean place of its registers (builds ``exp-s8`` and
``exp-s9``). The placed DEF stayed that of release 2.0 (md5 ``df3c8018``).
In the first build the gate stayed outside the east region, which admits
only its members, and in the second it joined the region.

===============================  ====================  ====================
Figure                           exp-s8                exp-s9
===============================  ====================  ====================
Gate's place                     2,040 um, outside     2,111 um, in region
Own check, register skew         141 ps                130 ps
Own check, insertion             1.938 to 2.078 ns     1.774 to 1.905 ns
SRAM clock offsets               -12 to +20 ps         -23 to +88 ps
===============================  ====================  ====================

Both missed the insertion target of 1.7 ns by 0.2 to 0.4 ns, because the
tree builder delayed every branch to the gated east branch. The cause in
the builder was not traced.

3 Not checked
=============

The whole sign-off command was not run on these builds, and revision B was
not built on ``exp-s8`` or ``exp-s9``.
