======================================================
release-2: release 1.0 of the base and of revision B
======================================================

The run was made in a fresh clone of the repository with an empty build
folder, on 8 threads. It built and judged the base first and then, in the
same clone after a fast-forward to later commits, revision B. No input of
the base flow changed between the two commits, and make found the base up
to date at the second.

1 Base
======

``make signoff-base SIGNOFF_ARGS=--release`` at commit 5d89f2f rebuilt the
base from synthesis to GDS in 8 minutes, ran the own scripts on the routed
database and the whole sign-off command, in 26 minutes in all. The routed
database came out equal to that of runs route-3 and release-1, and the
sign-off command gave SIGNOFF PASS with its release bars (30 checks passed;
frozen, rebuilt, levels and faults not applicable). Its record check found
every figure of ``runs/signoff.csv`` again. Excerpt of its report::

    setup_slack_func_slow_1p08V_125C_ns    1.306
    hold_slack_func_fast_1p32V_m40C_ns     0.044
    setup_slack_shift_slow_1p08V_125C_ns   5.855
    clock_latency_ns, clock_skew_ns        1.573, 0.125
    ir_drop_pct                            0.118   (1.42 mV)
    power_mw                               33.48
    bench_cycles                           32853
    bench_contention_max_wait              267
    SIGNOFF PASS mru: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own script passed: the clock tree, the layers over the macros, hop
cycle 1 (3.214 ns against the 1.5 ns reserve), the interface path groups,
the new check for cells that drive nothing (none of 36,240), the scan shift
through all eight chains (5,224 flops) and the four-state run. ``make views``
and ``make views-check`` then built and read back every view of the base.

2 Revision B
============

2.1  ECO stage
--------------

At commit eb8daff the clone ran ``make eco-base eco eco-equiv eco-report
eco-own-checks``. The stage starts from the frozen copy of the base and
carries the patch of run eco-2 with the repair of run size-1. Its first two
proof rounds differed from revision B's RTL and the third was proved. The
same stage in the main build, on the same base and commit, gave the same
rounds and a routed DEF equal to this one line for line, apart from its
date. Lines of the stage's log::

    eco_patch: 95 patch points, 30 gated inputs, 1898 changed nets computed by routed logic
    eco_patch: 315 logic cells built from the new netlist
    eco_place: 67 new cells on dead cells (41 with a new master), 15 dead cells removed
    eco_route: 15 cells without loads removed
    eco_route: repair added 77 cells, largest move 0.0 um
    eco_size: round 1, setup -0.750 ns, hold 0.095 ns
    eco_size: 10 cells resized, 4 of them moved, 23 nets rerouted, 118171 of 118183 fill cells put back
    eco_size: round 2, setup 0.459 ns, hold 0.094 ns

The equivalence checker proved the routed ECO database equal to revision B's
RTL. The ECO report gave the figures
below, read by OpenROAD with the flow's extraction.

=================================  =================  =================
Figure                             Base               Revision B
=================================  =================  =================
Cells added / removed              --                 326 / 23
Cells resized / moved              --                 46 / 4
Find-hop cycle 1 setup slack       3.214 ns           1.183 ns
Setup, func, slow / fast           1.285 / 3.718 ns   0.932 / 3.717 ns
Hold, func, slow / fast            0.280 / 0.098 ns   0.299 / 0.098 ns
Setup, shift, slow / fast          5.947 / 8.305 ns   5.771 / 8.239 ns
Hold, shift, slow / fast           0.280 / 0.098 ns   0.300 / 0.098 ns
Scan chain lengths                 738 x 6, 737, 59   738, 740 x 4, 738, 737, 59
=================================  =================  =================

Revision B's own checks passed, 6 of 6: the macros at their base places and
orientations, every supply shape unchanged (37,442 on VDD, 38,497 on VSS),
the 8 new flops on 6 base leaves of at most 8 sinks with 1,484 clock cells
unchanged, no cell that drives nothing (of 36,543), the scan shift through
all eight chains and the four-state run. ``make views-eco`` and ``make
views-eco-check`` built and read back every view of revision B.

2.2  Sign-off
-------------

The sign-off command's record of revision B in ``runs/signoff.csv`` was
written by ``signoff run signoff/mru_eco.toml --record`` in the main build,
on the equal database. That run failed only the goal ``cells_added_moved``
(330 against 200) and passed the other 29 checks: setup +0.368 ns at the
slow corner, hold +0.044 ns at the fast corner, DRC, LVS, IR drop (0.119%),
power (33.58 mW), the bench (contention wait 5 cycles) and the frozen
check among them.

In the clone, at commit 5192d83, ``make signoff-eco SIGNOFF_ARGS=--release``
ran the stage's reports and own checks again (6 of 6 passed) and the whole
sign-off command with its release bars, in 31 minutes. Only the goal failed,
and the record check found revision B's figures again::

    FAIL  goals        4 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL mru_eco (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The mutant check passed with 96.7% and 80.0% (control) against 85% and 70%.
Its survivors include one in the guard's own logic: ``loss_count != 2'd0``
stuck at 1 in thread 2 (``mru_find_thread.sv``, line 224), which would let
the first lost cycle count twice. No test kills it yet.

3 What failed
=============

Revision B misses its goal of at most 200 cells added or moved, with 326
added and 4 moved, so it is not signed off and the row
``mru_eco:goals:cells_added_moved`` stays in ``signoff/pending``. Runs eco-1,
eco-2 and size-1 took the count from 483 to 330. Of the 326 added cells, 241
are patch logic, 8 are the loss-count flops and 77 are buffers that repair
added for fanout and slew on base nets that the patch loaded past the
Liberty fanout limit. The 4 moved cells are start cells that setup sizing
enlarged and legalized.

The stage's proof loop rests on simulation patterns, and the counterexamples
of a failed round change the patterns of every later choice. On the release
base it was proved in round 3 in both builds of this run, while the stage
of run eco-1 was never proved on it in 8 rounds (run release-1), so a
change of the base or of the stage can again leave it unproved. The
equivalence checker's search with 4 threads gave another witness when it
was run twice on one failed round, which was not looked into further. The
guard's surviving mutant above has no test yet.
