..
   ==========================================================================
   design_review.rst    Findings of the MRU plan review
   ==========================================================================

=================
MRU Design Review
=================

1  Plan Review
==============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it and recomputing its budgets. Each finding
below was shown with a failing case, and the plan was changed as stated. Bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 64 x 1 ROI, mask 100, marker 100 at x = 0 only. Each pixel reads its
       tied neighbour before that neighbour retires, sees it unprocessed and
       links nothing. The result is 100 and then 63 zeros instead of 100
       everywhere.
     - high
     - Processed is decided by the order key from the neighbour's mask
       field. Neighbours in flight or retired within the window are resolved
       through the union unit's table, and an assertion checks the flag
       against the key.
     - directed (64 x 1 and 1 x 64 plateaus with one seed), reference model
       on the same images. Passes in the whole bench of run route-3.
   * - R2
     - Raster pixels 0 and 1 both at level 40, start(40) = 1000. The second
       pointer read misses the write still landing, so both indices go to
       slot 1000. The levels 40, 41, 40 defeat a bypass of consecutive
       levels only.
     - high
     - The loader and the scatter forward every count or pointer still
       being written to every later read of the same bin.
     - directed (equal-level runs and 40, 41, 40), bench assertion that the
       sort memory holds a permutation. Passes in run route-3.
   * - R3
     - Job 1 with one pixel at 200 and 4,095 at 100, then job 2. The bins
       still hold job 1's pointers, job 2 counts on top of them and its
       indices wrap over slot 0. The first job after power-up counts on
       random contents.
     - high
     - All 256 bins are cleared during union-find, and once after every
       ``clk_px`` reset before a start is taken.
     - random (back-to-back jobs), reset_px (job right after a reset),
       netlist runs from a random start state. Pass in run route-3, the
       netlist runs in its gate-level check.
   * - R4
     - Flat 64 x 64 ROI, mask 100, marker 76. In raster order every row
       becomes a 64-node chain and the first find of the next row walks
       63 hops, about 47,000 cycles against 36,000.
     - high
     - Ties are scattered in serpentine order. The model reports hops per
       pixel and the longest find before ``WINDOW`` is fixed.
     - workload and flat (``FIGURE cycles``), model access statistics.
       Run route-3: 32,853 cycles against 42,000, flat 26,010.
   * - R5
     - Mask [5, 5, 5], marker [0, 0, 5] in one row. Resolving by increasing
       level with raster ties gives [0, 5, 5] instead of [5, 5, 5].
     - medium
     - Resolve reads the sort memory from the last slot to the first, in the
       RTL and in the model.
     - directed (equal-level chains), model cross-check against iterated
       geodesic dilation. Passes in run route-3 and in ``make cases-check``.
   * - R6
     - START at 0 ns, ``clk_px`` takes it at 30 ns, ``rst_px_n`` at 35 ns.
       ``clk_cfg`` never sees busy, keeps the request high, and a job starts
       after the reset that nobody asked for.
     - high
     - A START is taken only on a request edge seen while both domains are
       out of reset. A START during a ``clk_px`` reset is dropped, and an
       aborted job never restarts. Minimum reset lengths are derived from
       the handshakes.
     - reset_px (reset in each cycle of the start handshake, START during
       the reset), reset_both. Pass in run route-3.
   * - R7
     - START at 0 ns, ``clk_px`` samples the request at 5 ns, ``rst_cfg_n``
       at 12 ns clears the ROI size, and ``clk_px`` copies a mixed size at
       15 ns. A ``clk_px`` reset clears the snapshot while ``clk_cfg`` reads
       it.
     - medium
     - The ROI size, its ``clk_px`` copy and the snapshot are flops without
       reset, so a reset clears only the qualifiers.
     - reset_cfg (each cycle of the start handshake), reset_px (each cycle
       of the done handshake), reset_both, all from random start states.
       Pass in run route-3.
   * - R8
     - A beat is in the first pass-through stage when ``rst_px_n`` aborts a
       job. The valid flops clear, the beat is lost and ``pt_out_valid``
       falls mid-cycle.
     - medium
     - The pass-through has no reset.
     - passthru (continuous beats through ``rst_px_n`` pulses, every beat
       and its two-cycle latency checked). Passes in run route-3.
   * - R9
     - Leaves filled to 8 sinks, the Liberty limit. Revision B's
       2 x ``NUM_THREADS`` new flops must join frozen leaves, and the first
       one breaks the fanout limit.
     - high
     - Leaves in the thread and bank-port areas carry at most 6 sinks, and
       at least 2 x ``NUM_THREADS`` free slots lie within 100 um of the
       arbiters.
     - clock-tree script on every routed database, revision B sign-off
       run. Run route-3: leaves of at most 6 sinks in the ported areas and
       14 to 52 free slots within 100 um of each arbiter. Run release-2:
       revision B's 8 flops on 6 base leaves, the largest at 8 of 8 sinks,
       and the fanout check of the sign-off command passed.
   * - R10
     - About 2,800 sinks at fanout 8 need four buffer levels, and the
       farthest bank is 2.7 mm from a north-west clock pin. Slow-corner
       stage delays give 1.35 to 1.6 ns against a 1.2 ns target.
     - medium
     - ``clk_px`` enters on the west edge near mid-height, and the insertion
       target is 1.7 ns with register skew under 150 ps.
     - clock-tree script on every routed database. Run route-3: insertion
       1.46 to 1.57 ns, register skew 125 ps by the sign-off command.

2  Open Cases
=============

Three further cases were found by reading the plan after the first review,
and a fourth when revision B's guard was worked out. Each held for the plan
and is settled in the MRU Specification as listed below, with the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Settlement
     - State
   * - C1
     - The histogram clear takes 256 cycles from the start of union-find,
       but a 4 x 4 ROI finishes union-find, resolve and output in about
       100 cycles. The next load counts on bins that are not yet cleared.
     - high
     - A job ends only after the 256-bin clear has finished, and no load
       starts before it (specification section 3.1).
     - Fixed in the phase control. Run random (small_a then small_b
       back-to-back, different mask levels) passes in run bench-1.
   * - C2
     - In revision B a starving thread outranks a union write. The write is
       delayed, its table entry leaves the window before it lands, and a
       later read misses the link.
     - high
     - A starving thread never outranks a union write. Union writes hold
       their request until granted and keep their table entry until they
       land, from the base RTL on (specification section 5.3).
     - Fixed in the base RTL: the union unit clears a write only on its
       grant and commits the next retirement only when every write has
       landed. The protocol models show a one-cycle write lost under a
       guard that outranks it, and no loss with held writes. No requester
       outranks the union unit in either revision, so no denial can be
       forced at the ports and the bench has no such test.
   * - C3
     - STATUS read right after START returns the old DONE, and ROI_SIZE can
       still be written before ``clk_px`` has copied it.
     - high
     - A ``clk_cfg`` busy flag set by the START write masks DONE and locks
       ROI_SIZE. It is released on the next rise of the synchronized done or
       when a ``clk_px`` reset is seen (specification section 6.3).
     - Fixed in the register file. Run registers passes in run bench-1, and
       fails on a stand-in with the old DONE unmasked or ROI_SIZE writable
       while busy.
   * - C4
     - The plan gives each thread a two-bit loss count, and the guard rule
       needs five states (no lost cycle up to four). A count that stops at
       three gives priority after three losses, and one that wraps forgets
       a fourth.
     - medium
     - The count holds the lost cycles after the first, and bit 0 of the
       thread's wait counter marks the first (specification section 5.3).
     - Fixed in revision B's patch. An assertion in every thread holds
       starving to a wait of four or more. It passes in every bench run of
       run guard-1 and trips when starving is taken at three losses.

3  Clock Gating Review
======================

The clock-gating plan (MRU Specification, section 6.5) was reviewed against
the requirements and the plan by working concrete cases through the RTL and
revision B's patch, with short RTL runs of the locked bench and scratch
monitors that were not kept. The findings and their settlement are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Section 10 let a loss-count spare join the nearest free-running leaf,
       and its reserve counted free-running slots beside the arbiters, while
       revision B's RTL clocks the loss counts on the engine clock. An ECO
       that followed the text would fail the equivalence proof.
     - medium
     - Section 10 and the ECO stage use only leaves behind the engine's
       phase gate alone, and the stage stops where none is in reach. The
       clock check counts those slots in the guard area.
     - Clock check on run gating-1's database: 567 free slots, 8 needed.
       The ECO stage has not run on the gated base.
   * - G2
     - After power-up the union table's entries that were never written
       have unknown groups, so their gates see an unknown enable in the
       first job (seen in the directed and random runs).
     - low
     - A commit relinks only valid entries.
     - Every locked bench test and the reference comparison on commit
       f6f8de2 (11 of 11 runs equal).
   * - G3
     - The plan said the thread's own clock would not run in every lost
       cycle. It does, since a requesting thread is busy, and a scratch
       change that moved the loss count onto it passed the contention run.
     - low
     - The reason is stated as the thread gate's enable being a load
       condition that a later change may narrow. The engine's two-cycle
       tail is called margin.
     - Section 6.5.
   * - G4
     - The plan did not say which gates clock during reset.
     - low
     - Section 6.5 states that the phase and thread gates do, and that the
       other group gates clock only registers without a reset.
     - Section 6.5, four-state runs of run gating-1.
   * - G5
     - The reset term of an enable changes asynchronously and can pass a
       short pulse through a gate.
     - low
     - Section 6.5 gives the reason it is harmless: registers with a reset
       are held, and the others are written before they are read.
     - Section 6.5. Not simulated.
