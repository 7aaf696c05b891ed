..
   ==========================================================================
   regfix-1.rst    Register port under a clk_cfg reset
   ==========================================================================

=============================================
regfix-1: register port under a clk_cfg reset
=============================================

Two faults of the register file were reported against every level. A
ROI_SIZE write shown while ``rst_cfg_n`` or its synchronizer held the port
was taken, because the access term had no reset term and the ROI size flops
have none, and the busy flag had just been cleared. After a ``clk_cfg``
reset during a job, the end of that job could reach the synchronized done
one cycle after the synchronized busy had fallen, so that a START taken in
between was ended by the old job's done, with IRQ_STATUS and ``irq_done``
raised before the new job had taken a pixel.

1 Fix
=====

The access term now includes the synchronized reset, so nothing reaches a
register before the first acknowledged access. A job-seen flop, cleared by
an accepted START and set while the synchronized ``px_busy`` is 1, ties each
done to its START: a rise of the synchronized done counts only while it is
set (commit f74598b, specification 6.3 and 6.4).

2 Tests
=======

The tests were written from the specification and the fault reports,
against the RTL before the fix, by an author who had not written the RTL.
``make port-tests`` runs the four of them:

* ``port_reset_write`` (phase bench): a ROI_SIZE write of 0x3E2F shown at
  clk_cfg edges 1 to 5 after ``rst_cfg_n`` falls (three inside the reset and
  two before the synchronizer releases), then turned into a STATUS read,
  which must be taken at edge 6. ROI_SIZE must still read 0x3D37.
* ``cut_start_write`` (phase bench): a START whose ack the reset cuts, with
  a ROI_SIZE write of 40 x 40 shown in the ack cycle, in 20 clk_px phases.
  The job must take 30 pixels, give 30 results and end, and ROI_SIZE must
  read 6 x 5 after it.
* ``old_done`` (register file bench): after a ``clk_cfg`` reset during job A,
  ``px_busy`` falls one clk_cfg cycle before ``px_done`` rises, and a START
  is taken in between. BUSY, DONE, IRQ_STATUS and ``irq_done`` are checked
  in every cycle up to the end of job B.
* ``irq_once`` (register file bench): two jobs without a reset, each of
  which sets IRQ_STATUS once.

On the RTL before the fix the first three failed and ``irq_once`` passed::

    ERROR: tb/mru_tb_phases.sv:389: write at edges 1 to 1 of rst_cfg_n: ROI_SIZE reads 00003e2f, expected 3d37
    ERROR: tb/mru_tb_phases.sv:473: cut_9: ROI_SIZE reads 00002727 after the job, expected 0405
    ERROR: tb/mru_tb_phases.sv:469: cut_10: roi_ready is still high after 30 of 30 pixels
    ERROR: tb/mru_regs_tb.sv:232: job B: STATUS reads 00000002 at 1044.8 ns, before the job's end
    ERROR: tb/mru_regs_tb.sv:113: irq_done rose at 1057.3 ns with no job end that may raise it

With the fix all four pass, in the simulator and in the sign-off command's
Verilator runs. The base's sign-off configuration plants each fault again
(``tests/faults``) and expects ``make port-tests`` to fail, which the
release run checks.

The table below gives the bench results of each level after the fix, from
the sign-off command (``make bench``, ``bench-eco``, ``grade-bench`` and
``compact-bench``). Coverage gives lines and branches in percent. The
control mutants reach 80.0% with the locked bench alone, which binds at a
release, and 85.0% with the phase and register file benches.

==============  =====  ========  ======================  =====================
Level           Bench  Coverage  Mutants, all            Mutants, control
==============  =====  ========  ======================  =====================
Base            15/15  100/100   96.7% (29 of 30)        85.0% (80.0% own bench)
Revision B      15/15  --        --                      --
125 MHz grade   15/15  100/100   96.7% (29 of 30)        85.0% (80.0% own bench)
Derivative      15/15  100/100   96.7% (29 of 30)        85.0% (80.0% own bench)
==============  =====  ========  ======================  =====================

3 Weaknesses
============

* At a 10 ns clk_px the wrong-size job of ``cut_start_write`` shows in steps
  10 to 19 only, where the first clk_px edge comes more than 5 ns after the
  START. At the grade's 8 ns it does not show at all, and only the ROI_SIZE
  read after the job catches the fault there.
* ``old_done`` covers one timing: busy and done reach ``clk_cfg`` exactly one
  cycle apart, with the START on the edge between. The register file bench
  drives the synchronized reset itself, without the reset synchronizer.
* A synchronizer that resolves late cannot be shown in simulation. The
  edges of interface section 4.2 were read from a short simulation of the
  register file alone with the fixed RTL, which was not kept. The benches
  check the order of BUSY, DONE and IRQ_STATUS, not those edges.
* The end edge of interface section 5 was read from the ``directed`` and
  ``random`` runs of the locked bench (36 jobs of 1 x 1 to 64 x 64 pixels)
  with a probe that was not kept.
