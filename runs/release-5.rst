========================================
release-5: release 1.2 of both revisions
========================================

The run was made in a fresh clone of commit ecd8eda with an empty build
folder and an empty home folder, on 8 threads::

    make signoff SIGNOFF_ARGS=--release
    make views views-check views-eco views-eco-check picture eco-picture ECO_PICTURE_RUN=release-5

The design files, flow and checks of that commit are those of commit
59eee71. Later commits change only documents and run records. The first
command built the base from synthesis to GDS with its spares, ran the
base's own scripts and the whole sign-off command on it, then revision B's
ECO stage on the spares, its reports, its own checks and the sign-off
command on revision B. It took 36 minutes 12 seconds and ended with exit
status 0. The second built and read back the hand-off views of both
revisions and drew the two pictures in ``doc/images``, and ended with exit
status 0.

1 Base
======

Every own script passed: the clock tree (insertion 1.483 to 1.605 ns,
register skew 122 ps), the layers over the macros, hop cycle 1 (3.235 ns
against the 1.5 ns reserve), the interface path groups, no cell that drives
nothing (of 37,177, with 728 spare cells counted apart), the scan shift
through all eight chains (5,224 flops) and the four-state run. The sign-off
command gave the figures of run spares-1::

    setup_slack_func_slow_1p08V_125C_ns    1.281
    hold_slack_func_fast_1p32V_m40C_ns     0.076
    setup_slack_shift_slow_1p08V_125C_ns   6.023
    clock_latency_ns, clock_skew_ns        1.582, 0.127
    ir_drop_pct                            0.118   (1.42 mV)
    power_mw                               33.51
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mru: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Revision B
============

Lines of the ECO report::

    eco_count: new instances 0, spares connected 161, dead cells reused with the same cell 0,
      reused with another function 0, resized with the same function 0, inputs reconnected only 85, removed 0
    eco_report: cells new, reused with another function or moved: 0 (limit 200)
    eco_report: PASS (cell limit, new and used spare flops on existing leaves within 100 um)
    hop_slack base: cycle 1 worst setup slack 3.235 ns
    hop_slack eco: cycle 1 worst setup slack 1.941 ns

The equivalence checker proved the routed database equal to revision B's
RTL in one run. Revision B's own checks passed: the 10 macros at their base
places and orientations, every supply shape unchanged (37,442 on VDD,
38,497 on VSS), the 8 used spare flops on 8 base leaves with every clock
cell unchanged (1,484), no cell without loads among 37,307, the scan shift
through all eight chains and the four-state run. The unloaded-cell check
counted 598 spare cells that drive nothing: the 567 unused spares and 31
tie cells whose loads all went to the guard. The sign-off command gave::

    setup_slack_func_slow_1p08V_125C_ns    0.165
    hold_slack_func_fast_1p32V_m40C_ns     0.076
    setup_slack_shift_slow_1p08V_125C_ns   5.847
    clock_latency_ns, clock_skew_ns        1.583, 0.127
    ir_drop_pct                            0.118   (1.42 mV)
    power_mw                               33.58
    cells_added_moved, nets_rerouted       0, 451
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mru_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check, with ``base_layers``, passed with the spare flops
excepted from the clock tree, as ``signoff/mru_eco.toml`` gives with its
reason.

3 Repeatability and views
=========================

The routed base DEF, revision B's routed DEF and netlist, its points report
and its layout commands are equal, byte for byte, to those of run spares-1,
a clean build of the same design files in another clone. Revision B's GDS
differs only in its date fields. The views of both revisions were built
and read back, with the figures of run spares-1 (MRU Integration Notes,
section 7).

4 Not run
=========

``.ci/run`` is run on its own, on a clean clone of the commit that lands.
The spare-diode step of the ECO stage did not run, since no net broke the
antenna rules.
