===========================================
mutants-4: survivors of the 125 MHz grade
===========================================

The 125 MHz grade (level mru125) runs revision B's RTL with the grade's own
patch, and its bench runs ``clk_px`` at 8 ns. The sign-off command's mutant
draw on it (default seed) left the base's five survivors at new line numbers.
The phase bench of run mutants-3 kills the one that comes from the gated
engine clock, as it does on the base. The other four are settled as on the
base, by hand-applied mutants on the grade's RTL and by one proof on the
grade's find thread.

1 The draws
===========

Both draws ran on commit 4b11d44 with the phase bench and the
``[[extra_bench]]`` entry of ``signoff/mru125.toml`` in the working tree, and
with ``--only lock,design,bench,mutants -j 4``. The run before used a copy of
``signoff/mru125.toml`` in the build folder with the ``[[extra_bench]]`` entry
left out. The grade's survivors are listed below with the numbers of those
runs, which are those of revision B.

====  =========================================  ===========================================
No.   Place                                      Mutation
====  =========================================  ===========================================
16    ``mru_sync.sv:17``, ``u_start_sync``       ``q`` never reset (draw over all modules)
97    ``mru_find_thread.sv:184``, thread 3       arm ``if (at_root)`` never taken for ``child``
98    ``mru_bank_port.sv:200``, bank 3           ``union_wait == max_wait`` stuck at 0
105   ``mru_sequencer.sv:118``                   ``active & fetch_more`` stuck at 1 in ``sort_req``
106   ``mru_sequencer.sv:121``                   ``active`` never reset
====  =========================================  ===========================================

With the phase bench, mutant 106 is caught by ``mru_tb_phases.test=engine_reset``
at ``+period_ns=8``:

::

    probe_1: 16 x 2, 499 cycles, MAX_WAIT 0
    probe_1: 16 x 2, 498 cycles, MAX_WAIT 0
    %Error: mru_tb_phases.sv:287: Assertion failed in mru_tb_phases.test_engine_reset.unnamedblk44: probe_1 after a reset 6000 cycles after the last pixel: CYCLES 498 and MAX_WAIT 0, before 499 and 0

The draw figures before and after the phase bench are given below.

=========================  ==============================  ==============================
Draw (default seed)        Before (without phase bench)    After (with phase bench)
=========================  ==============================  ==============================
All modules (bar 26)       29 of 30 (96.7%)                29 of 30 (96.7%)
Control (bar 14)           16 of 20 (80%)                  17 of 20 (85%)
Survivors                  16, 97, 98, 105, 106            16, 97, 98, 105
=========================  ==============================  ==============================

As on the base, the command counts the extra bench only outside a release,
and its report says so (``control: 80.0% by the design's own bench alone``).

2 Hand-applied mutants
======================

``scripts/mutants.mk`` now takes the RTL folder, the bench folder and the
design description as variables (``MUTANT_RTL``, ``MUTANT_TB``,
``MUTANT_DESIGN``, by default ``rtl``, ``tb`` and ``design.json``). Every run
gets ``+period_ns`` from the first clock of that description, last on its
command line, as the sign-off command adds it. ``make grade-mutant-traces``
makes the grade's sources and then runs the same comparison on the grade's
``rtl`` and ``tb`` copies with the runs of ``design_125.json``, the two runs
of the phase bench and ``+period_ns=8``. Patches must now apply without fuzz,
because a hunk placed by fuzz can mutate a line other than the drawn one.

``tests/mutants/thread_child.patch`` does not apply to the grade at fuzz 0,
because revision B adds the ``clk_engine`` port beside the context lines of
both hunks (the thread's parameter list and its instance in
``mru_union_find``). ``tests/mutants/grade125/thread_child.patch`` is the same
mutation with the grade's context, and the grade's targets take a patch from
that folder in place of the one of the same name. The other three patches
apply to the grade unchanged, at offsets of 0 to 25 lines.

Every settled mutant gave equal port traces in all 13 runs of the grade, over
653,515 ``clk_px`` edges in each set. The count differs from the base's
640,782 because ``clk_cfg`` keeps its 25 ns period. This shows no difference
on these stimuli and is not a proof. The reasons of run mutants-3 hold on the
grade. Revision B's starvation guard ranks a starving thread after ``ext`` and
the union unit, so a union write still waits only while ``ext`` requests
(mutant 98), and the sequencer and ``mru_ctrl`` are the base's.

=====  ================  ==========================  ===========================
No.    Patch             Runs equal (edges per set)  Outcome
=====  ================  ==========================  ===========================
16     start_sync_q      13 of 13 (653,515)          no difference seen
97     thread_child      13 of 13 (653,515)          no difference seen, proved
98     union_wait_max    13 of 13 (653,515)          no difference seen
105    sort_request      13 of 13 (653,515)          no difference seen
106    active_reset      12 of 13 (653,515)          killed by ``engine_reset``
=====  ================  ==========================  ===========================

``make grade-mutant-traces MUTANT_DIR=tests/mutants/killed`` applies mutant
106 to the grade and fails, which is the check's failing input:

::

    engine_reset: first difference at clk_px edge 28647, image before the first job: ports res_valid rtl=0 mutant=1
    engine_reset: bench pass with rtl, fail with mutant

On the base, ``make mutant-traces`` still gives 13 of 13 equal runs for each
of the four patches over 640,782 edges, as in run mutants-3. Its 13 RTL
traces, with ``+period_ns=10`` now added, are identical to those of the old
command line without it.

3 Proof of mutant 97
====================

Mutant 97 is also proved equivalent on the grade. ``make grade-mutant-proof``
joins a copy of the grade's ``mru_find_thread`` with its mutant in
``tests/mutants/grade125/thread_miter.sv``, which adds the engine clock and the
``starving`` output to the base's miter. The engine clock passes through a
clock gate with a free enable, so that the loss count is covered for every
pattern of engine cycles. SymbiYosys's PDR engine proved all 12 outputs equal
in every step from all zeros (51 s).

The grade's thread holds an assertion with an action block, which the formal
Verilog reader rejects (``syntax error, unexpected TOK_ELSE``). The grade's
proof script therefore reads the design with the slang front end, which the
mutant draw also uses, and removes the thread's own assertion. That
assertion holds only when the engine clock runs in every cycle in which the
thread can lose, which the free enable does not ensure.

With a patch in which thread 3 never loads ``child`` in a non-root compare,
the same proof fails:

::

    summary: failed assertion thread_miter._witness_.check_339 at thread_miter.sv:107.5-107.43 step 73

Line 107 is the ``bank_node`` compare. ``make mutant-proof`` on the base still
passes (30 s).

4 Repeated on the released RTL
==============================

These runs used the grade's RTL of run grade-2, which compared each thread's
wait counter with a copy of the longest wait. Run grade-3 removed the
copies. On the RTL without them ``make grade-mutant-traces`` again gave 13
of 13 runs equal for each of the four patches, and ``make
grade-mutant-proof`` passed. The sign-off command's draw on that RTL left
the same survivors (run grade-3).

5 Not done
==========

No proof was found for 16, 98 and 105, whose equivalence depends on the rest
of the block. They stand only as "no difference on these stimuli". The
``+verilator+rand+reset+2 +verilator+seed+4`` arguments of ``reset_both`` are
not passed to the simulator, as on the base, and it starts every register
without a reset at X. No seed other than the default was drawn, and coverage
and the gate-level runs were not run.
