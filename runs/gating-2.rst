..
   ==========================================================================
   gating-2.rst    Gated base and revision B on its spares
   ==========================================================================

=================================================
Run gating-2: gated base and revision B on spares
=================================================

The run builds the gated base and revision B from the design files of
commit 4b482f1 in the working build, with ``make signoff`` (both revisions,
without the release bars). It follows run gating-1, whose base had a
register skew of 169 ps and on which revision B was not built. The changes
between the two, and the trials that were not kept, are listed first.

1 Changes since run gating-1
============================

Each row is a build from synthesis or placement to GDS, with the own clock
check and, from the third row on, revision B's ECO stage. Slack is read
with the final extraction of run corr-1, which prices the routed wires as
the sign-off command does.

=====================================================  ======  =========  ==========  ==================
Change (commit)                                        Skew    Base hop   B hop       B setup
=====================================================  ======  =========  ==========  ==================
Run gating-1 (00ee8f2), old extraction                 169 ps  3.479 ns   --          not built
Relink on valid entries, slow-corner extraction        152 ps  2.223 ns   --          points unequal
(f6f8de2, 45e0c2f, 1ef0b30)
Loss-count spares near an engine-clock leaf (990027d)  152 ps  2.223 ns   -0.062 ns   --
SRAM copies beside the leaf they copy (9b23fb4)        132 ps  1.963 ns   +0.311 ns   -0.536 ns, fanout
Thread wait counters held beside their threads,        147 ps  3.622 ns   +0.470 ns   -0.651 ns, 6 ends
SRAM leaves chosen by the timer, loss counts near
their threads, fanout split (74eb5be to fc07c72)
Capacitance repair after global routing, boxes         141 ps  3.411 ns   see below   see below
dropped before the final database (4b482f1)
=====================================================  ======  =========  ==========  ==================

The SRAM copies had stood at their macros, so the long wire to the pin hung
on the net they shared with the copied leaf and made the control's leaves
beside the sort memory the latest of the tree. The thread wait counters had
sat in the IO column (run place-2), and revision B's loss counts, which read
bit 0 of a counter and the thread's lost grant, mapped onto spares there,
1 to 1.5 mm from the threads.

These trials were measured and not kept:

* A spare buffer beside each drive-1 base driver that the guard taps far
  away: revision B's setup went from -0.65 to -0.69 ns, since the lost-grant
  nets that bind had no free spare buffer within 100 um of their drivers.
* A setup margin of 2.5 ns in the base: the base's hop cycle 1 rose to
  2.42 ns, and revision B's fell to -0.99 ns on a different spare mapping.
* Heavier weights on the loss counts' late nets in the spare assignment:
  revision B's hop cycle 1 fell to -0.047 ns.
* Dropping the counters' boxes right after the second global placement:
  insertion 1.83 to 1.89 ns, over the 1.7 ns target.
* A 15% capacitance margin in the global-route stage's own repair:
  register skew 165 ps.

2 Base
======

Every own script of the base passed: the clock tree, the layers over the
macros, hop cycle 1 (3.411 ns against the 1.5 ns reserve), the interface
path groups, no cell that drives nothing (37,518 logic cells, 736 spare
cells counted apart), the scan shift through all eight chains and the
four-state run. The own clock check gives:

.. code-block:: text

   clock clk_px: 5167 registers, insertion 1.432 to 1.573 ns, skew 141 ps
   leaf sinks: 1:118 2:310 3:373 4:336 5:267 6:115
   slots: 365 free engine-clock leaf slots in the guard area, 8 needed
   check_clock_tree: PASS

The sign-off command passed every check but the comparison with the
recorded figures, in which only the synthesized cell count had moved by
more than 2% (29,323 against 28,687 of run gating-1, since the union
table's relink enable changed). The count was then recorded. Its figures:

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns    1.299
   hold_slack_func_fast_1p32V_m40C_ns     0.030
   setup_slack_shift_slow_1p08V_125C_ns   6.052
   clock_latency_ns, clock_skew_ns        1.546, 0.173
   ir_drop_pct                            0.076
   power_mw                               20.744
   mutants_percent, control               96.7, 80.0
   SIGNOFF FAIL mru (not signed off): 29 passed; failed: record

The sign-off command's clock skew (173 ps) measures more than the register
skew of the own check, and its clock check passed. The table gives the
workload power by kind against release 1.2 (``scripts/power_breakdown.py``
on both runs' per-instance tables, release 1.2 first).

Registers are scan flops, and clock tree buffers are the cells found on the
clock nets.

=========================  ============  ===========  =========  ========  =========
Kind                       Cells before  Cells after  mW before  mW after  Change mW
=========================  ============  ===========  =========  ========  =========
registers                          5256         5258     16.079     7.069     -9.009
clock gates                           6           22      0.017     0.050     +0.033
clock tree buffers                 1478         1946      7.065     3.312     -3.753
SRAM macros                          10           10      7.706     7.705     -0.001
combinational logic               29255        29155      2.643     2.606     -0.036
fill, decap, tie, antenna        120972       120821      0.001     0.001     +0.000
total                            156977       157212     33.511    20.744    -12.766
=========================  ============  ===========  =========  ========  =========

3 Revision B
============

Revision B is built by metal alone on the base's spares. Lines of the ECO
stage's reports:

.. code-block:: text

   eco_points: 181 spares used, 8 registers, 90 pins moved, netlist equal to revision B on 7168 patterns
   eco_count: new instances 0, spares connected 181, ..., removed 0
   eco_report: PASS (cell limit, new and used spare flops on existing leaves within 100 um)
   hop_slack base: cycle 1 worst setup slack 3.411 ns
   hop_slack eco: cycle 1 worst setup slack 0.748 ns

The equivalence checker proved the routed database equal to revision B's
RTL. Revision B's own checks passed: the macros at their base places, every
supply shape unchanged, the 8 used spare flops on 7 base leaves behind the
engine's phase gate with every clock cell unchanged (1,968), no cell without
loads, the scan shift and the four-state run. The sign-off command gave::

   setup_slack_ns                         -0.377
   hold_slack_ns                          0.031
   cells_added_moved                      0
   power_mw                               20.783
   bench_contention_max_wait              5
   SIGNOFF FAIL mru_eco (not signed off): 28 passed; failed: slack, electrical, record

Three paths miss setup, all into loss-count flops, by 0.737 ns in all, and
one base buffer drives 301.9 fF against the limit of 300 fF. The worst
path, thread 3's address to thread 2's loss count, in arrival times (ns):

.. code-block:: text

   2.236  u_union_find.g_thread[3].u_thread.address[0]/Q
   4.598  fanout18354/X (base request and bank select)
   5.534  spare_g69_buf_2_2/X (guard)
   6.021  spare_g37_nand3b_1_1/Y (guard)
   7.864  _29155_/Y (base grant)
   9.195  _45928_/Y (base nor2_1, thread 2's lost grant, 118 fF)
  10.411  _45929_/Y (base inv_1, its complement, 115 fF)
  11.260  spare_g51_sdfrbp_1_3/D (loss count), slack -0.377

The lost-grant gates of drive 1 take 1.3 ns each to drive the new wires
to the loss-count spares, which the stage holds within 250 um of their
thread. A spare buffer beside each such driver was tried (section 1), but
no free spare buffer stood within 100 um of these drivers. The record
comparison failed because the recorded figures were release 1.2's; they
were then recorded.

4 Later runs
============

Run release-6 repeated this run from a clean checkout with the release
bars. Its base is byte for byte this run's, and the ECO stage's spare
assignment, which summed its net costs in hash order here, now sums them in
name order (commit ffa6a65). Revision B on that mapping misses setup by
0.432 ns and drives 302.9 fF, in run release-6 and in this working build
alike. The pass-through stages' distance to their pins was not measured.
