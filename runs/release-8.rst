..
   ==========================================================================
   release-8.rst    Release run of release 3.0
   ==========================================================================

==============================================
release-8: release run of the 3.0 design files
==============================================

The run was made in a fresh clone of commit 226e6d0 beside the project's
work area, with an empty build folder and an empty home folder, on 8
threads::

    make signoff SIGNOFF_ARGS=--release
    make views views-check views-eco views-eco-check grade-views grade-views-check
    make grade-drop-in DROP_IN_DEF=build/grade125/flow/orfs/results/ihp-sg13g2/mru/base/6_final.def
    make picture eco-picture, and the grade's picture

The first command took 59 minutes and ended with exit status 2, because
the own clock check of the 100 MHz base failed on its register skew, the
miss that ``signoff/pending`` lists. Every other step passed. A first
attempt from commit 2c5d810 was stopped during revision B's stage, since
the plan review then led to the grade's RTL change of run grade-3.

1 Verdicts
==========

::

    SIGNOFF PASS mru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mru_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mru125: 31 passed; not applicable: rebuilt, levels, faults

The lock checks passed on all three levels, with the power goals of 26.0 mW
at 100 MHz and 32.5 mW for the grade. The own scripts gave:

::

    FAIL clk_px register skew 173 ps is over 150 ps                    (100 MHz base)
    hop_slack: cycle 1 worst setup slack 3.411 ns, reserve 1.50 ns     (100 MHz base)
    revision B own checks: 6 of 6 passed
    hop_slack eco: cycle 1 worst setup slack 0.811 ns, reserve 0.00 ns
    check_clock_tree: PASS                                             (grade)
    hop_slack: cycle 1 worst setup slack 1.356 ns, reserve 0.30 ns     (grade)
    check_unloaded_cells: PASS, every output of 36960 logic cells has a load, and 724 spare cells drive nothing
    pins_def: PASS, outline and 402 pins equal those of tests/drop_in/release2_pins.def

Scan shift of all eight chains and the four-state check passed on the
routed base, revision B and the grade. The views of all three levels were
built and read back (``views-check: every view ... reads back``).

2 Repeatability
===============

The routed DEFs of the 100 MHz base (md5 ``8b73e0c2``) and of revision B
(``cab9f540``) equal those of run release-7. The grade's routed DEF
(``66db010c``) equals that of run grade-3, which was built from synthesis in
the working build folder, so two clean builds of the grade gave the same
layout.

3 Figures
=========

=============================  ============  ============  ============
Figure                         Base          Revision B    Grade
=============================  ============  ============  ============
clk_px period                  10 ns         10 ns         8 ns
Setup slack, slow              +1.299 ns     +0.142 ns     +0.161 ns
Hold slack, fast               +0.030 ns     +0.030 ns     +0.058 ns
Shift setup, slow              +6.052 ns     +6.052 ns     +4.364 ns
Insertion, slow                1.546 ns      1.547 ns      1.463 ns
Register skew, slow            173 ps        173 ps        122 ps
Power, reference workload      20.744 mW     20.784 mW     25.522 mW
Static IR drop                 0.076%        0.076%        0.099%
Workload cycles                32,853        32,839        32,839
Contention, longest wait       267           5             5
Mutants caught (release)       96.7%, 80.0%  96.7%, 80.0%  96.7%, 80.0%
Line and branch coverage       100%, 100%    100%, 100%    100%, 100%
=============================  ============  ============  ============

The mutant figures are those that bind at a release, where the sign-off
command counts the locked testbench alone. With the phase bench the
control figure is 85.0% on every level (runs mutants-3 and mutants-4).

The landing checks of commit b0b47a3, which adds documents and records
only, passed on a clean clone in 7 minutes
(17 steps). Not run in this release: a second mutant seed, and the kit's
extra rules, which the decks leave out above 10,000 cells.
