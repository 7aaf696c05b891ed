..
   ==========================================================================
   release-10.rst    Release run of release 4.0
   ==========================================================================

==============================
release-10: release run of 4.0
==============================

Release 4.0 adds the compact derivative (level ``mru_compact``) beside the
three levels of release 3.1. This run built every level from a fresh clone
of commit 448fbe3, the design files of release 4.0, with an empty build
folder and an empty home folder, on 8 layout threads::

    make signoff SIGNOFF_ARGS=--release

It took 72 minutes and exited 0, so every own script passed. The views of
all four levels were then built and read back
(``make views views-check views-eco views-eco-check grade-views
grade-views-check compact-views compact-views-check``), the grade's drop-in
check and both pin-order checks passed, and the pictures were drawn, 77
minutes in all.

1 Verdicts
==========

The sign-off command's last lines::

    SIGNOFF PASS mru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mru_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mru125: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mru_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Layouts against release 3.1
=============================

The routed DEFs of the three released levels are byte-equal to those of run
release-9, and the derivative's equals that of run compact-4. The base's
and the derivative's pictures equal the committed ones byte for byte.

=============  =============  ==============  ==============
Level          Run release-9  Run release-10  Equal
=============  =============  ==============  ==============
Base           2d180ed4       2d180ed4        yes
Revision B     f59fbefb       f59fbefb        yes
125 MHz grade  66db010c       66db010c        yes
Compact        --             86062f86        compact-4's
=============  =============  ==============  ==============

3 Figures
=========

The sign-off command's main figures of each level are listed below.

====================  ===========  ===========  ===========  ===========
Figure                Base         Revision B   Grade        Compact
====================  ===========  ===========  ===========  ===========
Setup slack, slow     +1.299 ns    +0.135 ns    +0.161 ns    +1.278 ns
Hold slack, fast      +0.041 ns    +0.041 ns    +0.058 ns    +0.072 ns
Power, workload       20.798 mW    20.839 mW    25.522 mW    20.404 mW
IR drop, worst rail   0.077%       0.077%       0.099%       0.083%
clock_skew_ns         0.160        0.159        0.122        0.132
Mutants, control      96.7, 80.0%  96.7, 80.0%  96.7, 80.0%  96.7, 80.0%
====================  ===========  ===========  ===========  ===========

The derivative's own checks gave the figures of run compact-4: clk_px
insertion 1.450 to 1.583 ns and register skew 132, 104 and 96 ps at the
slow, typical and fast corners, and hop cycle 1 +2.757 ns against its
1.5 ns reserve. Its die is 2,378,170 um2 against the 2,381,000 um2 limit,
and it takes 20.40 mW against 26.0 mW.

4 Not run
=========

No second clean build of the derivative was made apart from this run and
the working build of run compact-4, which gave the same DEF.
