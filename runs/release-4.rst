========================================
release-4: release 1.1 of both revisions
========================================

The run was made in a fresh clone of commit 2bec69c with an empty build
folder and an empty home folder, on 8 threads::

    make signoff SIGNOFF_ARGS=--release
    make views views-check views-eco views-eco-check

The first command built the base from synthesis to GDS, ran the base's own
scripts and the whole sign-off command on it, then revision B's ECO stage of
run eco-4, its reports, its own checks and the sign-off command on revision
B. It took 42 minutes 39 seconds and ended with exit status 0. The second
built and read back the hand-off views of both revisions and ended with exit
status 0.

1 Base
======

Every own script passed: the clock tree, the layers over the macros, hop
cycle 1 (3.214 ns against the 1.5 ns reserve), the interface path groups, no
cell that drives nothing (of 36,240), the scan shift through all eight
chains (5,224 flops in chains of 738 x 6, 737 and 59) and the four-state
run. The sign-off command gave the figures of runs release-2 and
release-3::

    setup_slack_func_slow_1p08V_125C_ns    1.306
    hold_slack_func_fast_1p32V_m40C_ns     0.044
    setup_slack_shift_slow_1p08V_125C_ns   5.855
    clock_latency_ns, clock_skew_ns        1.573, 0.125
    ir_drop_pct                            0.118   (1.42 mV)
    power_mw                               33.48
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mru: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Revision B
============

Lines of the ECO report::

    eco_count: new instances 139, dead cells reused with the same cell 0, reused with
      another function 0, resized with the same function 0, inputs reconnected only 116, removed 0
    eco_report: cells new, reused with another function or moved: 139 (limit 200)
    eco_report: PASS (cell limit, new flops on existing leaves within 100 um)
    hop_slack base: cycle 1 worst setup slack 3.214 ns
    hop_slack eco: cycle 1 worst setup slack 2.259 ns

The 139 new cells are 107 logic cells and 8 flops of the patch and 24
buffers that repair added (18 for fanout, 6 for slew). The equivalence
checker proved the routed database equal to revision B's RTL in one run.
Revision B's own checks passed: the 10
macros at their base places and orientations, every supply shape unchanged
(37,442 on VDD, 38,497 on VSS), the 8 new flops on 4 base leaves with 1,484
clock cells unchanged, no cell without loads (of 36,379), the scan shift
through all eight chains (5,232 flops) and the four-state run. The sign-off
command gave::

    setup_slack_func_slow_1p08V_125C_ns    0.232
    hold_slack_func_fast_1p32V_m40C_ns     0.044
    setup_slack_shift_slow_1p08V_125C_ns   5.793
    clock_latency_ns, clock_skew_ns        1.575, 0.124
    ir_drop_pct                            0.117   (1.41 mV)
    power_mw                               33.53
    bench_cycles, contention max wait      32839, 5
    mutants, control mutants               96.7%, 85.0%
    cells_added_moved                      139
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mru_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the report equals that of run eco-4's record run, apart from
the RTL simulation time.

The interface path groups of revision B were read afterwards by hand, with
``scripts/path_groups.tcl`` on the routed DEF and SPEF of revision B at the
slow and fast corners. Their figures are in the integration notes. The picture
``doc/images/mru_eco_cells.svg`` was drawn from this run's databases with
``flow/eco_picture.py``.

3 Repeatability
===============

Four fresh clones with empty build folders built the routed base: this
run, run release-3 and a second clone at commit f56292a, and a clone at
commit a036b69. Their base DEF files are equal, byte for byte. Revision B of
run eco-4 was built in three of them: in this run, in the clone at a036b69,
and in the second clone at f56292a after a fast-forward to a036b69 (run
eco-4's record run).
The three revision B DEF files and netlists are equal, byte for byte. The GDS
files of each revision differ only in the date fields of their library and
cell records: with those fields cleared, their checksums are equal. That
comparison was made by hand with a short script that was not committed.

4 Views
=======

``make views-check`` and ``make views-eco-check`` read every view of both
revisions back. The timing models gave, at a transition of 0.1 ns on the
inputs and 10 fF on the output::

    base  slow  clk_px to res_data[0] 2.048 ns, roi_data[0] setup -0.491 ns
    base  typ   clk_px to res_data[0] 1.315 ns, roi_data[0] setup -0.340 ns
    base  fast  clk_px to res_data[0] 0.886 ns, roi_data[0] setup -0.258 ns
    rev B slow  clk_px to res_data[0] 2.049 ns, roi_data[0] setup -0.493 ns
    rev B typ   clk_px to res_data[0] 1.315 ns, roi_data[0] setup -0.341 ns
    rev B fast  clk_px to res_data[0] 0.886 ns, roi_data[0] setup -0.258 ns

The views' IR-drop reports, with the default activity, gave 63.8 mW and
4.34 mV on VDD and 4.44 mV on VSS for the base, and 62.4 mW and 4.13 mV on
VDD and 4.15 mV on VSS for revision B.

5 What was not run
==================

The landing checks (``.ci/run``, which calls ``make ci``) ran separately on
a fresh clone of commit 57fc19d, which adds only run records and the
picture target to this run's commit, with an empty home folder. They passed,
10 of 10. The reset inputs' maximum
delays and the shift-mode port slack of revision B were not read apart from
the sign-off command's timing check.
