..
   ==========================================================================
   regfix-3.rst    First sign-off of the new layouts
   ==========================================================================

===========================================
regfix-3: first sign-off of the new layouts
===========================================

The layouts of run regfix-2 were signed off in a working build folder at
commit 24e9c0b (``make gds signoff-base`` and ``make signoff-compact``, 8
layout threads each, side by side).

1 Base
======

The base's clock and hop checks passed, but the unloaded-cell check did not.
Timing-driven placement had left a rebuffering inverter driving nothing, and
no later step removed it::

    FAIL rebuffer16680 (sg13g2_inv_1) at (870.720, 230.580) drives nothing

The base now removes such inverters at the start of the clock tree stage,
as the derivative does (``DROP_UNLOADED``, commit 52300b3). The placement
stays, and the tree came out slightly different:

==================================  ======================  ======================
Own check                           Commit 24e9c0b          Commit 52300b3
==================================  ======================  ======================
Insertion, slow                     1.574 to 1.696 ns       1.588 to 1.695 ns
Register skew, slow                 122 ps                  107 ps
Unloaded cells                      1                       0
==================================  ======================  ======================

The working run was stopped there, and the base was signed off in the
release run.

2 Derivative
============

The derivative's tree read as at commit f74598b (1.523 to 1.646 ns,
123 ps). Every own check passed, and every check of the
sign-off command passed but the record, because the new layout moved one
main figure more than 2% from the recorded value::

    fail excepted_endpoints: 2822, recorded as 2718 (within 0.02)
    SIGNOFF FAIL mru_compact (not signed off): 29 passed; failed: record

The figures of every level were therefore recorded again with the sign-off
command's record option on the builds of the release candidate, before the
release run (``runs/signoff.csv``).

3 Not run
=========

Revision B's ECO and the grade were not signed off in this working build.
Both were first signed off in the release run.
