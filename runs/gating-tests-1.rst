======================================================
gating-tests-1: clock gates against always-open gates
======================================================

Clock gating must change neither the function nor the cycle count of the
block. A gated register must never need a clock edge while its gate is
closed. ``make gating-trace`` shows this for every instance of the gate
wrapper ``mru_clock_gate`` without naming any of them. Every run of the
locked testbench is simulated twice, once with the wrapper and the kit's
``sg13g2_slgcp_1`` model as in the other simulations, and once with
``tb/gates_open.sv``, a wrapper whose clock output is its input. Monitors
bound into the block and into the SRAM wrappers write a trace of each run,
and the two traces must be equal in every ``clk_px`` cycle.
``make gating-duty`` counts, for every gate, the ``clk_in`` edges at which its
latched enable is high on the workload.

1 Method
========

The traces hold the values below, taken at every rising edge of ``clk_px``.
A line is written only when a value changes, so the first line that differs
gives the first cycle that differs.

===============================  ============================================
Monitor                          Values
===============================  ============================================
Block ports                      roi_ready, res_valid, res_data, cfg_ack,
                                 cfg_rdata, irq_done, pt_out_valid,
                                 pt_out_tag, pt_out_data, scan_out
``mru_sram_node``, ``_sort``     en, we, addr, wdata, wmask, clocked
``mru_sram_hist``                rd_en, rd_addr, clocked (read);
                                 wr_en, wr_addr, wr_data, clocked (write)
===============================  ============================================

``clocked`` is 1 when the port is enabled and its own clock rose at the same
``clk_px`` edge. A gate that removes the clock edge of an SRAM access
therefore shows up even if the inputs stay the same, while a removed edge in
an idle cycle does not. The monitors also record the testbench's current job,
so that a difference is reported with the image that was running.
``scripts/gating_report.py`` compares the traces of each run, checks that
both runs printed BENCH PASS, and reports the first differing edge, instance,
signal and image. The list of runs is read from the bench section of
``design.json``.

The pass-through's data and tag stages have no load enable of their own.
They hold the last beat between beats only because their gates close (MRU
Interface, section 7), so with open gates they follow the input in every
cycle. The first comparison failed for this reason at edge 2 in every run::

    first difference at clk_px edge 2: mru_tb.dut.u_gating_trace pt_out_tag real=xx open=00

``pt_out_data`` and ``pt_out_tag`` are therefore compared only in cycles
with ``pt_out_valid`` high. The hold between beats, which the interface
specifies, is not covered by this comparison, and the testbench does not
check it either. A gate of the same kind in another unit would show as a
difference at the ports or SRAM inputs and would have to be treated the same
way, with its reason.

Every run starts from X, as in the other simulations. The ``reset_both`` run
of the sign-off command starts the bench from a random state, which this
simulator run does not do.

2 Results on the six gates of commit 4934f3b
=============================================

The targets were run on the branch at commit 4934f3b of main, the RTL with
six gates (four phase gates and the two pass-through stages)::

    make gating-trace
    make gating-duty

Every run was equal with the gate cell and with open gates, and passed the
testbench both ways, as the table below shows. Images counts the jobs that
the run armed, and Cycles the ``clk_px`` edges of the run.

=============  =========  ==========  ======  ======  ==========  =======
Run            Gate cell  Open gates  Images  Traces  Cycles      Result
=============  =========  ==========  ======  ======  ==========  =======
workload       pass       pass        1       12      33223       equal
contention     pass       pass        1       12      30556       equal
flat           pass       pass        1       12      26381       equal
directed       pass       pass        18      12      44646       equal
random         pass       pass        18      12      104761      equal
stalls         pass       pass        6       12      63571       equal
registers      pass       pass        2       12      4331        equal
passthru       pass       pass        4       12      11031       equal
reset_px       pass       pass        9       12      91948       equal
reset_cfg      pass       pass        4       12      88651       equal
reset_both     pass       pass        4       12      8926        equal
=============  =========  ==========  ======  ======  ==========  =======

The workload's duty on these gates is given in the next table. Edges are
the ``clk_in`` rising edges of the run, Enabled those with the enable high,
Test those with ``test_enable`` high, and Passed the rising edges of
``clk_out``.

===================================  ======  =======  =======  ====  ======
Gate                                 Edges   Enabled  Percent  Test  Passed
===================================  ======  =======  =======  ====  ======
mru_tb.dut.u_gate_loader             33223   4122     12.41    0     4122
mru_tb.dut.u_gate_sorter             33223   4905     14.76    0     4905
mru_tb.dut.u_gate_resolve            33223   4381     13.19    0     4381
mru_tb.dut.u_gate_output             33223   4123     12.41    0     4123
mru_tb.dut.u_passthru.u_gate_first   33223   16529    49.75    0     16529
mru_tb.dut.u_passthru.u_gate_second  33223   16528    49.75    0     16529
===================================  ======  =======  =======  ====  ======

The second pass-through gate passes one edge more than it counts as enabled.
Its enable (``first_valid``) has no reset and is X at the first edge, and
the cell's output then goes from 0 to X, which counts as a rising edge.

3 Check on a wrong gate model
=============================

The comparison was run by hand with two wrong copies of the gate model in
the build folder in place of the open model, each gating like the cell but
dropping some edges while enabled::

    make gating-trace GATING_MODEL=build/gating-bad/gates_drop.sv GATING_OUT=build/gating-bad
    make gating-trace GATING_MODEL=build/gating-bad/gates_drop_once.sv GATING_OUT=build/gating-bad-once

The first drops every 101st enabled edge of each gate. Every run failed, and
the testbench failed with it, for example::

    workload: first difference at clk_px edge 102, image workload:
      mru_tb.dut.u_sram_hist.u_gating_trace_write addr cell=51 model=50

The second drops only the 3,000th enabled edge of each gate. Ten runs
failed. The registers run was equal, because no gate reaches 3,000 enabled
edges in its 4,331 cycles. For example::

    workload: first difference at clk_px edge 3260, image workload:
      mru_tb.dut.u_sram_hist.u_gating_trace_read addr cell=b4 model=a8
    directed: first difference at clk_px edge 6079, image chain:
      mru_tb.dut.u_gating_trace pt_out_tag cell=1e model=6e

A copy that did not compile left no traces, and the comparison failed every
run as missing.

4 Not checked
=============

No SRAM wrapper of commit 4934f3b is on a gated clock, so the ``clocked``
field was not seen to fail on a real gate. The comparison ran on the RTL
only, not on a netlist, and only in functional mode with ``scan_en`` at 0.
