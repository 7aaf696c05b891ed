==============================================
tests-1: a test for the loss count's threshold
==============================================

Revision B's mutant check left one survivor in the guard's own logic (run
release-2). In thread 2 the term ``loss_count != 2'd0`` of the increment
condition is stuck at 1, so the first lost cycle counts twice and the thread
starves after three lost cycles instead of four. The assertion in every
thread would catch it, but the mutant check reads the RTL without
assertions, so only a port can show it. No bench image had a thread held for
exactly four cycles with thread 2 as the one held, so every run passed.

1 Cause
=======

The sign-off command builds one netlist with every drawn mutant behind a
select, and runs each bench run with ``+signoff_mutant=N``. A mutant is
caught when a run fails or hangs. The mutant was reproduced by hand in a copy
of revision B's RTL in the build folder, with the term stuck at 1 in thread 2
alone (a parameter set for ``g_thread[2]``) and the assertions removed. On
that copy every bench run passed, and only the MAX_WAIT of some jobs changed:

::

    rand_24x40_17: 24 x 40, 8374 cycles, MAX_WAIT 5     (revision B)
    rand_24x40_17: 24 x 40, 8375 cycles, MAX_WAIT 4     (mutant)

The random run checks no MAX_WAIT, and the directed images with exact values
all stay below four cycles, where the guard never acts.

2 Fix
=====

The specification now states what the guard implies for MAX_WAIT. Until the
base would make a thread lose a fifth consecutive cycle, revision B grants
exactly as the base does, so on every image whose base MAX_WAIT is 4 or less
both revisions read the same value. The directed run already expects the
table's values on both revisions, and the new image ``held_find`` (3 x 5,
two levels, two seeds) adds a value of 4. Its longest wait is a find of
thread 2 at bank 2 that loses one cycle to a union write and three to
sequencer reads, and is granted in the next cycle. A thread that takes
priority after three lost cycles outranks the third read and reads 3.

The image was found by running 400 small random images on the base, on
revision B and on the mutant copy, and taking one of the four whose
MAX_WAIT differed, then cropping it to 3 x 5 and setting every marker but
two to 0. A probe of the grants in a scratch copy of the RTL showed the
sequence above on both revisions and the early grant on the mutant. The
image is written by ``tests/generate_cases.py`` and checked against the
reference model like the others. The check sits in the base bench, since it
holds on both revisions, and ``eco/tb.patch`` regenerates unchanged.

The directed run on the three copies gave::

    base        held_find: 3 x 5, 427 cycles, MAX_WAIT 4     BENCH PASS
    revision B  held_find: 3 x 5, 427 cycles, MAX_WAIT 4     BENCH PASS
    mutant      held_find: 3 x 5, 426 cycles, MAX_WAIT 3
                %Error: mru_tb.sv:645: ... held_find: MAX_WAIT reads 3, expected 4

The MAX_WAIT limits of the directed run were also looked at. The
specification now derives an upper bound of one cycle for the row plateau
and the block images from their data, and two cycles for the sequencer
behind the link writes of the bank-pair image. It fixes neither the cycle in
which the sequencer issues a pixel's reads nor how long a find yields, so
the exact values (0 against the bound, the seeded column, the bank pairs and
the held find) remain measured, and the README says so.

3 Runs
======

Both configurations were run with the bench and mutant checks, each with its
own output folder, before the change on commit a4f5b94 and after it on the
sources of commit 03d2c1b::

    signoff run signoff/mru_eco.toml --only bench,mutants -j 2 --out build/so-mut-before
    signoff run signoff/mru_eco.toml --only bench,mutants -j 2 --out build/so-mut
    signoff run signoff/mru.toml --only bench,mutants -j 2 --out build/so-base

Lines of the reports::

    before  PASS  mutants  2 of 2 items passed, 421 s
            control: 80 % (at least 70), 16 of 20 caught
            note: survivor 90 (control): mru_find_thread.sv:224: 'loss_count != 2'd0' stuck at 1 ...
    after   PASS  mutants  2 of 2 items passed, 478 s
            control: 85 % (at least 70), 17 of 20 caught
            90,control,caught,test=directed,...mru_find_thread.sv:224: 'loss_count != 2'd0' stuck at 1 ...

The table below gives the default draw before and after the new test.

============================  ===============  ===============
Draw                          Before           After
============================  ===============  ===============
Revision B, all (bar 26)      29 of 30         29 of 30
Revision B, control (bar 14)  16 of 20         17 of 20
Base, all (bar 26)            29 of 30         29 of 30
Base, control (bar 14)        17 of 20         17 of 20
============================  ===============  ===============

The base figures before are those of runs mutants-2 and release-2. The new
image catches no further base mutant, and the base's survivors are the same
four as before. The directed run takes 0.6 s with the new image. After the
runs, commit ab3b919 added comments to the directed run and changed no
check, and the bench check passed again on both configurations (15 of 15
items each). ``make cases-check`` passed, and ``eco/tb.patch`` regenerated
equal.

4 Not run
=========

The seed-2 draw, coverage, the gate-level runs and the contention variants
were not run. The claim that the image's wait of 4 is thread 2's rests on
the scratch probe, not on a port. The other survivors of revision B's draw
(the start synchronizer without reset, thread 3's ``at_root`` arm, bank 3's
union wait in the maximum and the sequencer's sort request) were not
looked at.
