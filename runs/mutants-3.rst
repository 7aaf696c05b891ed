=============================================
mutants-3: control survivors of release 2.0
=============================================

The sign-off command's mutant check (default seed) caught 16 of the 20
control mutants on the RTL of release 2.0 (commit 9330a1c), against 17 of 20
on release 1.2 (commit 59eee71). Four control mutants and one of the draw over
all modules survived, and three of them rested only on the reasoning of run
mutants-1. This run kills the new survivor with a test in a second bench and
settles the other four by hand-applied mutants, whose port traces were
compared with those of the RTL, and one of them also by a proof.

1 The draws
===========

The draw was repeated with ``signoff run signoff/mru.toml --only
lock,design,bench,mutants``. Its control survivors are listed below, with the
numbers of that run (revision B numbers the last three one higher).

====  ========================================  ===========================================
No.   Place                                     Mutation
====  ========================================  ===========================================
16    ``mru_sync.sv:17``, ``u_start_sync``      ``q`` never reset (draw over all modules)
96    ``mru_find_thread.sv:182``, thread 3      arm ``if (at_root)`` never taken for ``child``
97    ``mru_bank_port.sv:175``, bank 3          ``union_wait == max_wait`` stuck at 0
104   ``mru_sequencer.sv:118``                  ``active & fetch_more`` stuck at 1 in ``sort_req``
105   ``mru_sequencer.sv:121``                  ``active`` never reset
====  ========================================  ===========================================

The draw of release 1.2 was made on a read-only clone at commit 59eee71 with
``--only design,bench,mutants``. It caught 29 of 30 and 17 of 20, with
survivors 15, 98, 99 and 108, which are 16, 96, 97 and 104 above. The drawn
mutant lists differ because the draw is taken from each expression's text,
and the clock gating of release 2.0 rewrote the engine's register blocks. In
the control draw 16 mutants are common to both releases, the three old
survivors among them. Four mutants of release 1.2, all caught, left the draw
(``index_valid`` stuck at 1, ``word_waiting`` stuck at 0, the union unit's
``done`` stuck at 0 and one result-accept condition). Four of release 2.0
came in: three were caught, and ``active`` never reset survived. One more
mutant of release 2.0 was proved equivalent and replaced. The ratio therefore
fell by the one new survivor, and no mutant caught in release 1.2 escaped.

The new survivor is observable only on the gated RTL. The same mutation,
applied by hand to the RTL of release 1.2, passed the new ``engine_reset``
run below. There the free-running sequencer makes its stray admissions right
after the reset, and they have settled long before the next job's start.
With the engine's clock gated, ``active`` stays high while the clock is
stopped, and the sequencer fetches and admits during the cycles in which the
next job counts its pixels.

2 The new test
==============

``tb/mru_tb_phases.sv`` is a second bench of the same block, run through
``[[extra_bench]]`` with two runs:

* ``engine_reset`` runs each of eight probe images once, then aborts a
  64 x 64 job by ``rst_px_n`` 4,500 to 16,000 cycles after its last pixel,
  which is within its union-find phase, and runs the probe again. CYCLES and
  MAX_WAIT must equal those of the first run, since the waits of a job
  depend only on its image (MRU Specification, section 5.3).
* ``last_write`` runs six small images whose last pixel in sorted order lies
  in node bank 3, so that the engine's last write meets the first reads of
  resolve.

On the RTL both runs pass. With mutant 105 the stale admissions reach the
slots in the cycles in which the sequencer starts, and ``engine_reset``
fails:

::

    probe_1 after a reset 6000 cycles after the last pixel: CYCLES 498 and MAX_WAIT 0, before 499 and 0
    probe_2 after a reset 11000 cycles after the last pixel: CYCLES 392 and MAX_WAIT 1, before 393 and 0
    probe_7 after a reset 16000 cycles after the last pixel: CYCLES 341 and MAX_WAIT 1, before 342 and 0

The sign-off command counts an extra bench in CI but not at a release, and
it says so in its report:

::

    note: control: 80.0% by the design's own bench alone, which is what binds at a release

The release figure therefore stays at 80.0% until the test is in the locked
bench. The two runs take 1.1 and 0.04 s in the sign-off build, beside 16 s
for the eleven runs of the locked bench.

3 Survivors settled by hand
===========================

``make mutant-traces`` (``scripts/mutants.mk``) applies each patch of
``tests/mutants/`` to a copy of ``rtl/`` and simulates every run of the
locked bench and both runs of the phase bench on the RTL and on the mutant.
``scripts/port_trace.sv``, bound into the block, writes every output port
bit at each rising edge of ``clk_px``, valid or not, and the traces are
compared line by line with ``scripts/gating_report.py compare``. The
simulator starts every register without a reset at X, so the runs cover the
four-state start and not the random two-state start of the sign-off bench.

Every settled mutant gave equal traces in all 13 runs, over 640,782
``clk_px`` edges each. This shows no difference on these stimuli and is not
a proof. The table names the run aimed at each mutant and the reason why
no stimulus is expected to show it.

=====  ================  ======================================================
No.    Run aimed at it   Reason
=====  ================  ======================================================
16     ``reset_px``      The first stage resets to 1, so the output reaches its
                         reset value at the first ``clk_px`` edge of the reset.
                         Before that edge only the start detector reads it, and
                         the reset holds the detector disarmed (run mutants-2).
96     ``contention``    ``child`` is read only when a node is pushed in a later
                         non-root compare. After the root the thread compresses
                         or goes idle, and the next start reloads ``child``.
97     ``last_write``    A union write waits only while ``ext`` requests, and
                         no phase unit requests during union-find, so
                         ``union_waiting`` is always 0.
104    ``engine_reset``  After a job the fetch stage waits for a word, so the
                         request stays low. After a reset ``fetch_word`` is 0,
                         so it reads address 0, and only the index register,
                         which loads within the phase, takes sort data. In the
                         phase the extra reads follow the last index word, and
                         ``admit`` still needs ``active``.
=====  ================  ======================================================

Mutant 96 was also proved equivalent. ``make mutant-proof`` joins a copy of
``mru_find_thread`` with the mutant (``scripts/thread_miter.sv``), both from
all zeros with the same free inputs, and SymbiYosys's PDR engine proved every
output equal in every step (31 s, ``scripts/thread_child.sby``). The clock
gate is modelled as the kit's latch and AND. No proof was found for 16, 97
and 104, whose equivalence depends on the rest of the block.

Each check was seen to fail once. ``make mutant-traces
MUTANT_DIR=tests/mutants/killed`` applies mutant 105 and fails with:

::

    engine_reset: first difference at clk_px edge 28397, image before the first job: ports res_valid rtl=0 mutant=1

``make mutant-proof`` with a patch in which thread 3 never loads ``child`` in
a non-root compare fails on ``bank_node`` at step 37.

4 Figures
=========

The draws before and after the new bench are given below. The base ran on
commit 9330a1c and revision B on the patched sources of ``make eco-sources``.
The runs after the change used a configuration in the build folder that
includes the project's one and adds the ``[[extra_bench]]`` entry.

=========================  ===============  ===============  ===================
Draw (default seed)        Release 1.2      2.0 before       2.0 after
=========================  ===============  ===============  ===================
Base, all (bar 26)         29 of 30         29 of 30         29 of 30
Base, control (bar 14)     17 of 20 (85%)   16 of 20 (80%)   17 of 20 (85%)
Revision B, all            not run          29 of 30         29 of 30
Revision B, control        not run          16 of 20 (80%)   17 of 20 (85%)
=========================  ===============  ===============  ===================

Not done: the ``[[extra_bench]]`` entry is not yet in ``signoff/mru.toml``
and ``signoff/mru_eco.toml``, so ``make bench`` does not run the phase bench.
The hand runs used the base RTL only, not revision B, and no seed other than
the default. Coverage and the gate-level runs were not run. The lock check of
the first draw failed on a limits file of another configuration that was
being changed in the working tree, and the later draws left it out.
