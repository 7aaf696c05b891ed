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

4  125 MHz Grade Review
=======================

The 125 MHz grade (MRU Specification, section 12) was reviewed against the
requirements and the MRU Architecture. Its RTL patch, constraints, layout
settings and locked limits were read, concrete cases were worked through
them, the SRAM and hop budgets were recomputed from the kit's Liberty files,
and the routed grade and the sign-off command's reports of runs grade-1 and
grade-2 were read. No layout was built. The review's own runs are listed
below.

==========  ===================================================================
Run         Content
==========  ===================================================================
review-g1   RTL bench of the grade at 8 ns and of revision B at 8 and 10 ns,
            eleven runs each, with a monitor that compares every
            ``thread_max_copy`` with ``max_wait`` in every engine cycle and
            logs MAX_WAIT at every job end
review-g2   Proof on the grade's ``mru_union_find`` with its sub-units cut to
            free signals, that after a reset every copy equals ``max_wait``
            in every cycle (PASS in 4 s). The same proof fails at step 2 when
            the copy is not cleared by ``uf_start``
review-g3   That copy mutant through the grade's bench
review-g4   Scan of the kit's SRAM Liberty tables, slow and fast
review-g5   Reading of the routed grade's own reports and of the sign-off
            command's timing tables and figures for runs grade-1 and grade-2
==========  ===================================================================

The findings are listed below, faults first. Run grade-2 is the layout that was reviewed. The copies of S5 were then removed, so S7 and S8 describe that layout, and run grade-3 is the grade as released. A case that holds is written as
the question that was checked, and its severity is that of the fault it
would have been.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A customer verifies the grade from the MRU Interface Specification.
       Section 2.1 gives ``clk_px`` as 100 MHz, and the REVISION row of
       section 4.2 lists only 0x00 and 0x01. The grade reads 0x02 at offset
       0x20, which section 12.1 of the specification cites from that very
       row.
     - medium
     - Done. The interface specification gives clk_px per grade, and its
       REVISION row lists 0x02 for the 125 MHz grade.
     - Run registers of the grade's bench, which expects 2 (runs grade-3
       and release-8).
   * - S2
     - The frozen check holds the grade to the 100 MHz base's routed DEF of
       the same build, not to release 2.0. A change to the shared pin
       scripts that moves ``roi_data[0]`` by one track moves it in both
       builds, the check reads 0 changes, and the grade no longer drops
       into the place that release 2.0's LEF gave the chip. The check also
       leaves out the supply pins, the abstract's obstructions and the
       Liberty view. Today the base DEF has release-7's md5 (8b73e0c2) and
       the VDD and VSS pin blocks of both DEFs are the same (review-g5).
     - medium
     - Done. Release 2.0's outline and pins are kept in
       tests/drop_in/release2_pins.def, written from the routed base DEF
       of run release-7, and make grade-drop-in holds the grade's DEF to
       them in CI and in make signoff. Section 12.8 states what the
       checks cover.
     - make grade-drop-in, seen to fail on a reference with one supply
       pin moved (run grade-3).
   * - S3
     - The own clock check accepts a sort memory lead of 0.6 to 1.0 ns
       against the mean of its 96 capture registers. In run grade-2 the
       lead is 0.917 ns and the read keeps +0.326 ns, so the read needs
       0.591 ns. A layout with a lead of 0.60 ns passes the window with
       9 ps to spare. Section 12.2 derives 0.52 ns and leaves out the 5%
       derate on the uncommon clock paths and the spread of the capture
       registers around their mean. The check also judges the slow corner
       only.
     - low
     - Done in part. The window starts at 0.65 ns, from the routed reads
       of runs grade-2 and grade-3 (0.59 and 0.58 ns of lead needed), and
       section 12.2 adds the clock-path derate and the registers' spread.
       The check still judges the mean.
     - Own clock check (0.748 ns in run grade-3). Each capture register
       is judged by the sign-off command's setup check.
   * - S4
     - Section 12.4 keeps 0.3 ns of hop cycle 1 for the grade's later
       changes on spare cells. On revision B a spare gate of the smallest
       drive took over 1 ns to drive a net of 150 um (section 10, nor2_1
       1.8 ns in run rev-b-1), and the guard took 2.60 ns of cycle 1 (run
       release-7). No spare gate fits in 0.3 ns.
     - low
     - Done. Section 12.4 states that the reserve covers synthesized
       logic and that a change on spares has only the routed slack.
     - Own hop check against 0.30 ns (1.356 ns in run grade-3). A change
       on spares is not covered.
   * - S5
     - The copies add 64 flops with their compares and incrementers, and
       review-g2 proves them equal to ``max_wait`` in every cycle, so they
       serve placement only. The counters still stand 756 to 1,113 um from
       their threads (run grade-2) against 950 to 1,700 um without copies
       (run place-2), and the pull was not traced. The step signal also
       crosses the block twice in one cycle, from each thread to the OR and
       back to the four copies.
     - low
     - Done. Without the copies the counters stand 814 to 1,109 um away
       (run grade-3), as with them, so the copies were removed and the
       grade keeps revision B's compare.
     - Run grade-3. The distance stays a listed weakness.
   * - S6
     - Figures of the grade do not name their source. Section 12.3 gives
       +0.173 ns as the worst fast hold into the sort memory's inputs,
       which is the own path-group report. The sign-off command reads
       +0.137 ns at ``A_DIN[11]`` from ``u_sorter.sort_index[11]`` on the
       same DEF (run grade-2). ``flow/clock_targets125.tcl`` says the sort
       memory is hung 0.8 ns ahead, while 0.6 ns is asked and 0.92 ns
       routed.
     - low
     - Done. Section 12.3 names the own path groups as the source of its
       per-group figures and gives the sign-off command's worst slacks
       beside them, and the comment gives the window.
     - Sign-off hold at the fast corner (+0.058 ns worst, run grade-3).
   * - S7
     - Can a copy differ from ``max_wait``? Cases tried: reset, ``uf_start``
       in the cycle of a step, saturation at 0xffff (the copy's +1 wraps to
       0 as ``max_next`` does), a wait counter across a job boundary, and a
       gate of section 6.5 stopping one clock. Both registers have the same
       reset, clear, step and saturation, and in the netlist they share one
       engine clock net, so none differs.
     - high
     - None needed. review-g2 proves the equality for any wait counter and
       bank maximum. review-g1 saw no mismatch in 11 runs.
     - review-g2. review-g3 shows the bench catches a copy that misses
       ``uf_start`` (directed, held_find reads 1 against 4).
   * - S8
     - Do MAX_WAIT or CYCLES differ from revision B? The patch changes only
       the REVISION constant and the longest-wait compare.
     - high
     - None needed. In review-g1 every job of the 11 runs ends with the same
       MAX_WAIT at the same time as on revision B at 8 ns. Revision B at
       10 ns gives the same cycles and MAX_WAIT: workload 32,839, flat
       26,010, contention 30,198 with MAX_WAIT 5, and the 18 directed images.
     - review-g1, and the locked bench in run grade-2.
   * - S9
     - Does a write or a read of the sort memory break with its clock
       0.92 ns early? Its inputs lose the lead in setup and gain it in hold.
       The memory is written only in scatter and read in later phases, and
       the lead moves only the macro's own edge, so a read of data written
       before is ordered as at 100 MHz.
     - high
     - None needed. The inputs keep +1.091 ns setup at ``A_MEN`` (slow) and
       +0.137 ns hold at ``A_DIN[11]`` (fast), and the read keeps +0.326 ns
       (run grade-2).
     - Sign-off setup and hold in every corner. Runs directed and random
       compare every result.
   * - S10
     - Does the sort memory break at the fast corner, where the lead and the
       access are both smaller, or in hold at its capture registers, or in
       shift? The Liberty access is 2.64 to 2.80 ns fast and 7.16 to
       7.58 ns slow (review-g4), well over the lead in both. The macro is
       on no chain, and its capture registers shift from flop to flop on the
       register tree.
     - high
     - None needed. The fast read keeps +5.05 ns setup (sign-off) and
       +2.087 ns hold (own path groups) in run grade-2. Shift hold is
       +0.071 ns there, and the scan shift of the routed grade passes on
       8 chains and 5,298 flops.
     - Sign-off in both modes and corners, own scan shift check on the
       routed grade.
   * - S11
     - Do the port budgets fit at 8 ns? Section 12.5's figures recompute
       (8 less the budget and 0.3 ns).
     - medium
     - None needed. Worst slow setup in run grade-2: ``roi_valid`` to
       ``roi_ready`` +0.78 ns, ``res_ready`` +1.32 ns, ``pt_in_valid``
       +1.14 ns, ``pt_out_valid`` +1.88 ns, ``scan_out[4]`` +1.60 ns.
     - Sign-off port budgets and port skew (58 ps in run grade-2).
   * - S12
     - Do the crossings and resets hold at the 8 ns maximum delay? A word
       is qualified by a two-stage synchronizer, so a one-period bound on
       the data covers both directions. The reset lengths are counted in
       ``clk_cfg`` periods, which a faster ``clk_px`` only shortens in its
       own cycles. Section 6.4 still gives the 100 MHz figures (10 ns
       bound, 30 ns), which stay on the safe side.
     - medium
     - None needed. The crossing paths keep +6.74 ns (into ``clk_cfg``)
       and +5.35 ns (into ``clk_px``) of the 8 ns bound (run grade-2).
     - Sign-off crossing check and maximum delays (run grade-2). Runs
       reset_px, reset_cfg and reset_both of review-g1.
   * - S13
     - Does the plan miss a locked limit? Power at 8 ns, the 42,000-cycle
       bound, contention MAX_WAIT 12, the outline and the 150 ps register
       skew were checked.
     - medium
     - None needed. Run grade-2: 26.03 mW on the workload run at 8 ns,
       32,839 cycles, MAX_WAIT 5, 3,175,425 um2, skew 138 ps. Run grade-1
       read 156 ps of skew by the sign-off command, so the skew keeps
       little margin.
     - Sign-off goals and clock checks.
   * - S14
     - Does the budget arithmetic of sections 12.2 and 12.4 hold? Cycle 1
       gives 6.88 ns as stated. Its 0.2 ns setup fits ``A_ADDR`` (-1.27 to
       -0.07 ns slow), but ``A_MEN`` and ``A_WEN`` take up to +0.97 ns, about
       +0.3 to +0.6 ns at the block's slews. The node banks' read keeps
       +0.326 ns against the 0.52 ns of the table, and it is the grade's
       worst path, which the own checks report but do not judge.
     - low
     - None needed for timing. Section 12.4 budgets the enable pins apart.
     - Own hop check (worst end ``A_ADDR``, 1.021 ns) and sign-off setup
       (run grade-2).

5  Clock Balance Review
=======================

The routed clock balance step of the 100 MHz base (MRU Specification,
section 9.1) was reviewed against the requirements and the MRU Architecture
by a reviewer with no part in it. The step, the make changes, the own clock
check and the ECO stage's leaf rules were read, and two balanced builds of
release 2.0's placement were examined: build A, with the step's first form
that counted registers alone, and build B, with the step as released,
which counts the SRAM clock pins too. Build B was judged by the whole
sign-off command (SIGNOFF PASS, 30 checks) and revision B on it by the
command's equivalence, frozen and timing checks. Build B gave the same
step log and own check lines as the release run (run release-9). The
review built no layout and did not run the sign-off command. Its own runs
are listed below, with scripts that were not kept.

==========  ===================================================================
Run         Content
==========  ===================================================================
review-c1   Hold slack per endpoint at ``fast_1p32V_m40C``, func and shift,
            from the sign-off command's ``sta.tsv`` (``compare_hold.py``):
            release 2.0 base against build A and build B, and
            an older sign-off report of the working build against both
review-c2   Register arrival spread per corner from the ``sink`` rows of
            ``sta.tsv`` (release 2.0, build A, build B), with and
            without the east pass-through stage
review-c3   Open timer on the sign-off command's database, SPEF and Liberty
            files of each corner: SRAM clock arrivals against the mean of
            their capture registers (``sram_offsets.tcl``), nine runs
review-c4   Open timer: hold path to ``g_bank[2]`` ``A_BM[28]`` at the fast
            corner in the older report
            and build A (``paths.tcl``)
review-c5   DEF reading (``tree.py``, ``sized.py``): every cell whose master
            differs between release 2.0 and build B, its gate and
            registers, and the clock path of each leaf that revision B used
review-c6   Open timer at the slow corner: slews and loads of the sized
            stages and of revision B's leaves (``leaf_slew.tcl``,
            ``net_caps.tcl``), and the kit's Liberty tables for a leaf with
            eight sinks (``lib_slew.py``)
review-c7   Reading of the step's and the own check's logs, ``eco.log`` of
            both builds, revision B's sign-off timing, the full sign-off run log
            and ``report.json`` figures, and the make prerequisites and file
            times of both grades
==========  ===================================================================

The findings are listed below, faults first. A case that holds is written as
the question that was checked, and its severity is that of the fault it
would have been.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The step balances the slow corner alone, and the final script makes
       the other corners worse. On build B the sign-off arrivals spread
       138.5 ps slow, 157.0 ps typical and 159.5 ps fast, and the full
       sign-off run gives ``clock_skew_ns`` 0.1595 ns (largest over its
       corners) against the 150 ps target, with SIGNOFF PASS, since no
       locked limit holds the skew. The earlier script (build A) read
       138.5, 147.1 and 156.4 ps. The two builds' sized stages differ in
       two. build A took ``clkbuf_7_2_0_clk_px`` buf_8 to buf_4 (9.5 ps
       less outside the window) and build B took
       ``clkbuf_5_7__f_clk_px`` buf_8 to buf_16 (1.9 ps). Between the
       builds 711 register arrivals differ at the slow corner by -55.9 to
       +5.5 ps, and the slow spread stays 138.5 ps, because the window
       costs nothing inside it. The 75 bank-port registers of banks 1 to 3
       arrive 20 to 56 ps earlier on build B, and at the typical corner
       ``g_bank[2].u_port.rdata[19]`` became the earliest register (0.954
       ns, 0.984 ns on build A). At the fast corner the east pass-through
       stage binds. Its latest register reads 0.807 ns against 0.760 ns for
       every other register, and the spread without it is 112.6 ps.
     - medium
     - Not fixed in release 3.1. The target is set at the slow corner's
       extraction, where the own check reads 138 ps. The typical and fast
       figures are listed in the README's weaknesses and in section 9.1
       with their cause. Balancing at all corners needs per-corner arrivals
       in one session of the step, which was not built.
     - Sign-off timing of a balanced build, ``sink`` rows at all three
       corners (review-c2). The own check at the typical and fast corners.
   * - C2
     - Section 9.1 says the step's extraction reads about 4% higher than the
       own check's and the sign-off command's, so its window leaves them
       margin. That holds only before balancing (step 180.0 ps, sign-off
       173.3 ps). After round 3 the step reads 135.8 ps in both builds, and
       the own check 138 ps and the sign-off command 138.5 ps. The
       differences vary by pin: the earliest register
       ``u_reset_px.meta`` reads 1.515 ns in the step and 1.503 ns in the
       check, the latest 1.650 against 1.641 ns. The script's header also
       says it times the routes as the sign-off command's slow corner reads
       them.
     - low
     - Done. Section 9.1 no longer claims that margin, and gives the own
       check's figure as the one judged.
     - Step's last ``round`` line against ``make clock-report`` on the
       same DEF.
   * - C3
     - The step does not reach its window and says nothing. Both builds
       end at 135.8 ps after three rounds against 125 ps, the flow goes on
       (``make.log`` ends ``done 0``), and section 9.1's table gives 125 ps
       as a limit. The margin left to the 150 ps target at the slow corner
       is 11.5 ps (sign-off 138.5 ps). Rounds 2 and 3 gained 4.8 and 3.4
       ps, and from round 2 on the latest register stayed in the east
       stage at 1.650 ns, so more rounds would not reach the window.
     - low
     - Done in the documents. Section 9.1 calls the 125 ps window the
       step's goal, and the own check's 150 ps the limit. The step's log
       gives the routed spread of every round and the release run's record
       quotes it.
     - ``clock_balance.log`` of each build; the own check.
   * - C4
     - The drive floor guards leaves that revision B cannot use. The step
       keeps drive 2 on any stage above a ``g_thread`` or ``g_bank``
       register, but revision B's loss counts join only leaves behind the
       engine's phase gate alone (section 10). On build B the floor
       held ``clkbuf_leaf_2__00365_`` (thread 2's gate, inv_4 to inv_2) and
       ``clkbuf_0__00367_`` (thread 0's gate, inv_4 to inv_2). The seven
       leaves that revision B used (``clkbuf_leaf_150``, ``152``, ``156``,
       ``164``, ``169``, ``187`` and ``214__00368_``) hold no thread or
       bank-port register, so the floor never applied to them, and three
       of them are drive 1 already. None of them was sized in either build.
       From the kit's slow Liberty, a drive-1 inverter with eight sinks
       (about 36 fF) gives 0.235 ns, under the step's 0.30 ns, so no timing
       fault follows today.
     - low
     - Not changed. Section 9.1 states which leaves the floor covers, and
       that revision B's leaves behind the engine's phase gate were not
       sized. A drive-1 leaf with eight sinks stays under the step's slew
       limit.
     - Own check's slot lines; revision B's ``eco_chains`` lines against
       the step's sized list.
   * - C5
     - ``flow.mk`` adds ``flow/clock_balance.tcl`` and the slow rules file
       to the routed DEF's prerequisites for both grades, although the
       grade passes ``CLOCK_BALANCE_SKEW`` empty. In run release-8's build the
       grade's rules file (18:11:47) is newer than its ``5_route.def``
       (18:11:32), because the clock report built it after routing, and
       the script is newer than both. The next make of that tree therefore
       routes the grade again with its repair, final stage, views and
       sign-off. Whether the DEF comes back equal was not run.
     - low
     - Fixed in release 4.0: the script and rules are prerequisites only
       where the step runs (run build-1).
     - ``make -q`` of the grade's route in an existing build tree (run
       build-1); md5 of the grade's DEF after ``make signoff``.
   * - C6
     - The ECO stage's ``eco-report`` target runs
       ``signoff run signoff/mru_eco.toml ... --out build/eco-signoff``
       whatever the build folder. In build A it therefore signed off the
       revision B of ``build/`` (the working build), wrote over
       the working build's ``eco-signoff`` folder, and failed on that database
       (``rebuffer13817/X`` 306.7 fF against 300 fF), so ``eco.log`` ended
       ``done 2``. Revision B on the balanced base was judged only through
       a hand-written configuration (a configuration written for the trial).
     - low
     - Fixed in release 4.0: the configuration reads revision B's folder
       from make (``-D eco=$(ECO_OUT)``), and the report goes there (run
       build-1).
     - ``make eco-report`` with ``ECO_OUT`` outside ``build/`` (run
       build-1).
   * - C7
     - Does the step take hold margin at the fast corner? Against the
       release 2.0 base, the worst hold slack rises from +0.0303 to +0.0411
       ns in both builds and both modes. The largest loss is 46.0 ps on
       ``u_union.table_group[4]/D`` from ``table_next[2]`` (0.383 to 0.337
       ns). Pass-through stages: worst move 17.0 ps
       (``pt_out_data[101]/SCD``, 0.187 to 0.170 ns), worst slack +0.0411
       ns. SRAM inputs: ``g_bank[6]`` ``A_DIN[3]`` 0.104 to 0.083 ns and
       ``g_bank[7]`` ``A_DIN[2]`` 0.264 to 0.243 ns on build B, worst
       +0.0621 ns unchanged. Scan inputs: worst move 34.1 ps
       (``u_union.table_root[40]/SCD``, 0.153 to 0.119 ns). Endpoints under
       0.15 ns: 570 before, 606 (build A) and 593 (build B). Note
       that an older sign-off report of the working build was timed on an older DEF with
       ``rebuffer13817`` at buf_1. Against it, bank 2's ``A_BM`` inputs
       lose up to 324 ps (0.447 to 0.123 ns), which comes from the route
       repair's buf_2, not from the step.
     - high
     - None needed.
     - Sign-off hold at the fast corner, func and shift (review-c1, c4).
   * - C8
     - Do the SRAM clock offsets hold at every corner after balancing?
       Offsets from the mean of their capture registers, release 2.0 /
       build A / build B: slow -39.0 to +52.3 / -13.9 to +52.1 /
       -36.4 to +52.1 ps, typical -37.9 to +25.2 / -24.1 to +21.9 / -36.1
       to +21.9 ps, fast -33.5 to +15.6 / -26.3 to +14.0 / -32.5 to +14.0
       ps. Every offset lies within +-100 ps. The largest are the
       histogram memory's +52 ps and bank 1's -39 ps, both at the slow
       corner.
     - medium
     - None needed.
     - Own check at the slow corner; review-c3 at all three.
   * - C9
     - Does revision B still find its leaf slots and meet timing on the
       balanced base? The own check reads 365 free engine-clock slots in
       the guard area and 190 within 100 um of a spare flop, 8 needed, as
       on release 2.0. Of the leaves that revision B used, only
       ``clkbuf_leaf_214__00368_`` lies under a sized stage
       (``clkbuf_6_37__f__00368_``, inv_8 to inv_16, faster). The two
       thread-gate stages sized down to drive 2 read 0.089 ns
       (``clkbuf_leaf_2__00365_``, 5 sinks) and 0.155 ns
       (``clkbuf_0__00367_``) at the slow corner, and an inv_2 with eight
       sinks gives 0.125 ns from the Liberty tables. Revision B's worst
       setup slack is +0.142 ns on release 2.0, +0.144 ns on build A
       and +0.135 ns on build B, on the same path (thread 3's address
       to thread 2's ``wait_count[0]``). Hold is +0.041 ns on both.
     - medium
     - None needed.
     - Own check's slot lines; revision B's sign-off timing.
   * - C10
     - Is the step repeatable, and does a round ever make things worse?
       Round 1 of both builds gave the same lines (180.0 ps, same window,
       same ten steps), and after the same round-1 steps both read 144.0
       ps routed. The routed spreads fell in every round (180.0, 144.0,
       139.2, 135.8 ps) and each round's routed figure came within 1.5 ps
       of the step's estimate. On build B the router ended every round
       with 0 violations (19, 3 and 0 in round 1, 1 and 0 in round 2, 6 and
       0 in round 3), and the antenna report is empty. Ties go to the first candidate in
       a fixed order. The script keeps no earlier round to fall back to
       and reads no violation count from the router, so neither case was
       exercised here.
     - medium
     - None needed.
     - ``clock_balance.log`` of each balanced build.
   * - C11
     - Do the base's other clock and timing targets hold? Own check on
       build B: insertion 1.503 to 1.641 ns (1.7 ns), largest leaf 8
       and 6 in the thread and bank-port areas, PASS. Sign-off worst setup
       at the slow corner stays +1.299 ns and hop cycle 1 keeps 3.411 ns.
       The largest setup loss in the base is 78.4 ps on a scan input with
       8.7 ns of slack. The eight sized stages measured in review-c6 have
       slews of 0.156 ns or less at the slow corner.
     - medium
     - None needed.
     - Own check; sign-off timing; review-c6.
   * - C12
     - Can the step reach the 125 MHz grade's layout or its sort memory's
       early clock? The grade's make passes ``CLOCK_BALANCE_SKEW=`` on the
       command line, which overrides ``?=`` and the environment, so both
       ``$(if ...)`` lines of the recipe expand to nothing and the step
       does not run. The step would otherwise pull the sort memory's clock
       pin into its window, since it has no per-memory window like the own
       check's. This was read, not run.
     - high
     - None needed.
     - ``grade125/flow/reports`` holds no ``clock_balance.log`` after a
       grade build; the grade's own check of the sort memory's window.

6  Compact Derivative Review
============================

The plan of the compact derivative (MRU Specification, section 13, and the
architecture's section on it) was reviewed against the requirements by a
reviewer with no part in it, who read only the requirements, the plan, the
base sections it cites and the kit's LEF files. The review worked every case
on paper, ran no tool and read no layout result. Findings D1 to D3 were
raised on the architecture before the plan was written. The others are the
review's, and the plan was changed where the table says so. The last column
names the run whose figures cover each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - 96 north pins at the base's 2.4 um pitch need about 230 um. At
       1.5:1 the core leaves 192.6 um beside the bank row for the IO column
       and three channels together.
     - high
     - The die is 1.63:1 with 40 um channels, and the north pins stand every
       third Metal2 track (1.44 um) in the IO column: 138.2 um of its
       148.80 um. The review found 96 + 29 of the column's 310 Metal2
       tracks taken by pin wires, and the pins 0.24 um off a track, which
       the placer snaps within the spare length.
     - Pin table of section 13.4; the floorplan check's pin-side and order
       test on the placed DEF (run compact-4, PASS).
   * - D2
     - The floorplan check holds every placed block to 50% starting
       utilization, and the derivative's die gives about 67%, so its first
       CI run fails, or the check is loosened for all levels.
     - medium
     - The check takes the utilization and aspect of the level's layout
       settings (``FLOORPLAN_UTILIZATION``, ``FLOORPLAN_ASPECT``), 67.2%
       and 1.55 to 1.70 for the derivative, 50% and 1.4 to 1.6 for the
       others.
     - The derivative's placed DEF reads 67.8% and passes; with the base's
       settings the same DEF fails on utilization and aspect (run
       compact-4).
   * - D3
     - The plan gave the derivative the grade's 0.3 ns hop reserve, but
       revision B's guard on spares took 2.6 ns of hop cycle 1 in the base.
     - medium
     - Hop cycle 1 keeps the base's 1.5 ns reserve, and the repair margin
       is derived from it (section 13.8).
     - Own hop check with a 1.5 ns reserve on the routed block: +2.757 ns
       (run compact-4).
   * - D4
     - A fix of revision B's size on spares takes 2.6 ns of hop cycle 1,
       more than the 1.5 ns reserve, so a block that just meets the reserve
       would read -1.1 ns after it.
     - medium
     - None in the plan. The reserve is the specification's. The guard is
       already in the derivative's RTL, so a later arbiter fix is expected
       smaller than the guard, and the routed block keeps 2.757 ns, which
       holds a fix of 2.6 ns. A block that only met 1.5 ns would not.
     - Own hop check (run compact-4); listed in the README's weaknesses.
   * - D5
     - Setup repair aims at 0.3 ns, so a hop cycle 1 path estimated at 1.7
       ns is never repaired and could read under 1.5 ns once routed, with
       no step left to fix it.
     - medium
     - None. The routed block is held to the reserve by the own hop check,
       which fails the sign-off target if the cycle reads under 1.5 ns.
     - Own hop check: +2.757 ns routed (run compact-4), +2.325 ns on
       another placement (run compact-2).
   * - D6
     - Register skew is held under 150 ps at three corners but balanced at
       the slow corner only. The base's typical and fast spreads were 157
       and 160 ps with 138 ps at the slow corner.
     - medium
     - The east pass-through gate stands with its stage, so no gated branch
       crosses the block, and the own clock check runs at every corner.
     - Own clock check: 132, 104 and 96 ps at the slow, typical and fast
       corners (run compact-4).
   * - D7
     - The wait-counter boxes keep every other cell out, so their union
       leaves an empty area in the thread area and pushes the threads'
       registers out.
     - low
     - Accepted. Boxes of 80 um closed the hole but gave a placement whose
       tree missed the insertion target, so the boxes stay 200 um and the
       hole of about 220 x 320 um stays. The counters stand 92 to 190 um
       from their threads.
     - Runs compact-1 and compact-2; placed pictures in
       ``doc/images``.
   * - D8
     - Bank ports N0, N1 and N4 stand in front of the sort and histogram
       memories, not east of them, so about 220 crossbar legs share the
       strips and Metal5 over those memories with the 84 pass-through bits.
     - low
     - Section 13.5 counts them: about 300 of the 600 free Metal5 tracks
       over the sort memory.
     - Global route without overflow; 73 nets over 50 um on Metal5 across
       the sort memory in the routed DEF (run compact-4).
