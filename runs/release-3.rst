======================================================
release-3: both revisions from a clean checkout, eco-3
======================================================

The run was made in a fresh clone of commit f56292a with an empty build
folder and an empty home folder, on 8 threads::

    make signoff SIGNOFF_ARGS=--release

It built the base from synthesis to GDS, ran the base's own scripts and the
whole sign-off command on it, then revision B's ECO stage of run eco-3, its
reports, its own checks and the sign-off command on revision B. The whole
run took 44 minutes 52 seconds and ended with exit status 0. An earlier
attempt of this run was cut off by a machine stop while revision B's
sign-off ran; its result is not known, and it is not counted here.

1 Base
======

The base passed every own script: the clock tree, the layers over the
macros, hop cycle 1 (3.214 ns against the 1.5 ns reserve), the interface
path groups, no cell that drives nothing (of 36,240), the scan shift through
all eight chains (5,224 flops) and the four-state run. The sign-off command
gave::

    setup_slack_func_slow_1p08V_125C_ns    1.306
    hold_slack_func_fast_1p32V_m40C_ns     0.044
    setup_slack_shift_slow_1p08V_125C_ns   5.855
    clock_latency_ns, clock_skew_ns        1.573, 0.125
    ir_drop_pct                            0.118   (1.42 mV)
    power_mw                               33.48
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mru: 30 passed; not applicable: frozen, rebuilt, levels, faults

These are the figures of run release-2, and the record check found every
recorded figure of the base again. The base's routed DEF of this run is
equal, byte for byte, to those of two more clean builds of later commits
(run release-4), whose base inputs are unchanged.

2 Revision B
============

The ECO stage gave the figures of run eco-3: 142 new cells (107 logic cells,
8 flops, 27 repair buffers), none reused with another function, resized or
moved, and hop cycle 1 at 2.010 ns. The equivalence checker proved the routed
database equal to revision B's RTL in one run. Revision B's own checks
passed: the macros at their base places, every supply shape unchanged, the 8
new flops on 4 base leaves with 1,484 clock cells unchanged, no cell without
loads (of 36,382), the scan shift through all eight chains (5,232 flops) and
the four-state run. The sign-off command gave::

    setup_slack_func_slow_1p08V_125C_ns    0.218
    hold_slack_func_fast_1p32V_m40C_ns     0.043
    setup_slack_shift_slow_1p08V_125C_ns   4.776
    clock_latency_ns, clock_skew_ns        1.575, 0.1497
    cells_added_moved                      142
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mru_eco: 31 passed; not applicable: rebuilt, levels, faults

These equal the figures of run eco-3, made in another build folder. Both
revisions were signed off at this commit. The register skew of 149.7 ps,
0.3 ps under the target, led to run eco-4, and release 1.1 was built again
with it in run release-4. The hand-off views were not built in this run.
