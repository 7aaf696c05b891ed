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
``make gating-reference`` holds the gated RTL in the same way to the ungated
RTL of a reference commit, and ``make gating-duty`` counts, for every gate,
the ``clk_in`` edges at which its latched enable is high on the workload.

The open-gate comparison applies only where a gated register keeps its own
load condition. On the RTL with the union-find engine's gates (commit
cf22c1e) it fails in every run, because three groups of registers load only
through their gate (section 3). Against the ungated RTL of commit 4934f3b the
gated RTL is equal in every cycle of every run.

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
``design.json``. ``make gating-reference`` takes the ``rtl`` folder of the
commit given as ``GATING_REFERENCE`` (4934f3b, the RTL before the engine was
gated) from the repository and runs it with the gate cell beside the current
RTL.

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

3 Results on the engine's gates of commit cf22c1e
=================================================

The branch was then rebased onto commit cf22c1e of main, which adds 32 gates
in the union-find engine, and every target was run again::

    make -k gating

With open gates the testbench failed in ten of the eleven runs, and the
traces differed in all eleven. The first difference of each run is given in
the next table. The flat run passed the testbench with open gates, but its
traces differ.

===========  ======  ==============  ==================================  ==========================
Run          Edge    Image           Instance (bank port SRAM), signal   Gate cell / open gates
===========  ======  ==============  ==================================  ==========================
workload     8769    workload        bank 1, en                          1 / 0
contention   9784    contention      bank 5, wdata                       18800780 / 19600781
flat         8894    flat            bank 3, we                          1 / 0
directed     1500    plateau_col     bank 0, wdata                       16400080 / 10000080
random       1344    rand_1x64_12    bank 0, en                          1 / 0
stalls       4636    stall_0         bank 3, en                          1 / 0
registers    1926    registers_a     bank 1, wdata                       1d200091 / 1dd00091
passthru     3285    passthru_2      bank 3, we                          1 / 0
reset_px     2666    after_abort_0   bank 0, en                          1 / 0
reset_cfg    2795    cfg_reset_0     bank 2, wdata                       1be00192 / 1cb00192
reset_both   1091    both_0          bank 3, en                          1 / 0
===========  ======  ==============  ==================================  ==========================

To find the cause, a copy of the gate model in the build folder opened only
the gates whose instance path held a given name and gated the others like
the cell. Each group was opened alone in all eleven runs, with the results
below.

=============================================  ==========  ============
Gates opened                                   Runs equal  Bench failed
=============================================  ==========  ============
Bank port read data (``u_gate_read``)          11 of 11    none
Bank port wait counters (``u_gate_wait``)      11 of 11    none
Find threads (``u_thread.u_gate``)             11 of 11    none
Union unit work registers (``u_gate_work``)    11 of 11    none
Engine phase (``u_gate_engine``)               11 of 11    none
Sequencer slots (``g_slot``)                   1 of 11     10 runs
Union table entries (``g_entry``)              1 of 11     10 runs
Union write list (``u_gate_write``)            1 of 11     9 runs
=============================================  ==========  ============

The flat run was the one equal run in each of the three failing groups.

In these three groups the gate is the only load enable. The union table
entries and the write list load every bit on each edge of their clock, and
the sequencer's slot registers take an accepted find by its position alone,
because the gate has already selected the slot. The RTL of commit 4934f3b
held these conditions in the registers themselves. With the cell the
function is unchanged: ``make gating-reference`` found the gated RTL equal to
the ungated RTL of commit 4934f3b in every cycle of every run, as the next
table shows.

=============  ==========  ==========  ======  ======  ==========  =======
Run            Gated       Reference   Images  Traces  Cycles      Result
=============  ==========  ==========  ======  ======  ==========  =======
workload       pass        pass        1       12      33223       equal
contention     pass        pass        1       12      30556       equal
flat           pass        pass        1       12      26381       equal
directed       pass        pass        18      12      44646       equal
random         pass        pass        18      12      104761      equal
stalls         pass        pass        6       12      63571       equal
registers      pass        pass        2       12      4331        equal
passthru       pass        pass        4       12      11031       equal
reset_px       pass        pass        9       12      91948       equal
reset_cfg      pass        pass        4       12      88651       equal
reset_both     pass        pass        4       12      8926        equal
=============  ==========  ==========  ======  ======  ==========  =======

``make gating-trace`` therefore fails on commit cf22c1e. It can pass only if
the three groups keep their load conditions under their gates, which costs
the hold multiplexers that the gates were meant to save, or if those gates
are exempted with their reason, as the pass-through's data stages are. That
decision is left to the RTL. Until then ``make gating-reference`` is the
check that shows that the engine's gates change neither function nor cycle
count.

The workload's duty on the gated RTL is given in the next table, with the
columns of section 2.

====================================================  ======  =======  =======  ====  ======
Gate                                                  Edges   Enabled  Percent  Test  Passed
====================================================  ======  =======  =======  ====  ======
mru_tb.dut.u_gate_loader                              33223   4122     12.41    0     4122
mru_tb.dut.u_gate_sorter                              33223   4905     14.76    0     4905
mru_tb.dut.u_gate_resolve                             33223   4381     13.19    0     4381
mru_tb.dut.u_gate_output                              33223   4123     12.41    0     4123
mru_tb.dut.u_gate_engine                              33223   15942    47.98    0     15942
mru_tb.dut.u_union_find.u_sequencer.g_slot[0].u_gate  33223   1275     3.84     0     1275
mru_tb.dut.u_union_find.u_sequencer.g_slot[1].u_gate  33223   1268     3.82     0     1268
mru_tb.dut.u_union_find.u_sequencer.g_slot[2].u_gate  33223   1283     3.86     0     1283
mru_tb.dut.u_union_find.u_sequencer.g_slot[3].u_gate  33223   1267     3.81     0     1267
mru_tb.dut.u_union_find.u_union.u_gate_write          33223   4096     12.33    0     4096
mru_tb.dut.u_union_find.u_union.u_gate_work           33223   4096     12.33    0     4096
mru_tb.dut.u_union_find.u_union.g_entry[0].u_gate     33223   1051     3.16     0     1051
mru_tb.dut.u_union_find.u_union.g_entry[1].u_gate     33223   1040     3.13     0     1040
mru_tb.dut.u_union_find.u_union.g_entry[2].u_gate     33223   1025     3.09     0     1026
mru_tb.dut.u_union_find.u_union.g_entry[3].u_gate     33223   1036     3.12     0     1037
mru_tb.dut.u_union_find.u_union.g_entry[4].u_gate     33223   1037     3.12     0     1038
mru_tb.dut.u_union_find.g_thread[0].u_thread.u_gate   33223   5811     17.49    0     5811
mru_tb.dut.u_union_find.g_thread[1].u_thread.u_gate   33223   3610     10.87    0     3610
mru_tb.dut.u_union_find.g_thread[2].u_thread.u_gate   33223   2279     6.86     0     2279
mru_tb.dut.u_union_find.g_thread[3].u_thread.u_gate   33223   1687     5.08     0     1687
mru_tb.dut.u_union_find.g_bank[0].u_port.u_gate_read  33223   6396     19.25    0     6396
mru_tb.dut.u_union_find.g_bank[0].u_port.u_gate_wait  33223   5110     15.38    0     5110
mru_tb.dut.u_union_find.g_bank[1].u_port.u_gate_read  33223   6439     19.38    0     6439
mru_tb.dut.u_union_find.g_bank[1].u_port.u_gate_wait  33223   5212     15.69    0     5212
mru_tb.dut.u_union_find.g_bank[2].u_port.u_gate_read  33223   6458     19.44    0     6458
mru_tb.dut.u_union_find.g_bank[2].u_port.u_gate_wait  33223   5189     15.62    0     5189
mru_tb.dut.u_union_find.g_bank[3].u_port.u_gate_read  33223   6403     19.27    0     6403
mru_tb.dut.u_union_find.g_bank[3].u_port.u_gate_wait  33223   5119     15.41    0     5119
mru_tb.dut.u_union_find.g_bank[4].u_port.u_gate_read  33223   6391     19.24    0     6391
mru_tb.dut.u_union_find.g_bank[4].u_port.u_gate_wait  33223   5090     15.32    0     5090
mru_tb.dut.u_union_find.g_bank[5].u_port.u_gate_read  33223   6494     19.55    0     6494
mru_tb.dut.u_union_find.g_bank[5].u_port.u_gate_wait  33223   5195     15.64    0     5195
mru_tb.dut.u_union_find.g_bank[6].u_port.u_gate_read  33223   6505     19.58    0     6505
mru_tb.dut.u_union_find.g_bank[6].u_port.u_gate_wait  33223   5184     15.60    0     5184
mru_tb.dut.u_union_find.g_bank[7].u_port.u_gate_read  33223   6593     19.84    0     6593
mru_tb.dut.u_union_find.g_bank[7].u_port.u_gate_wait  33223   5105     15.37    0     5105
mru_tb.dut.u_passthru.u_gate_first                    33223   16529    49.75    0     16529
mru_tb.dut.u_passthru.u_gate_second                   33223   16528    49.75    0     16529
====================================================  ======  =======  =======  ====  ======

Every gate of the engine but its phase gate is enabled for 3 to 20% of the
workload's edges. Union table entries 2 to 4 pass one edge more than they
count as enabled, for the same reason as the second pass-through gate: their
enables are X at the first edge.

4 Checks on wrong inputs
========================

On commit 4934f3b the comparison was run by hand with two wrong copies of the gate model in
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

On commit cf22c1e the reference comparison was run by hand on a copy of the
gated RTL in the build folder, in which the enable of the bank ports' wait
counter gates had lost its ``clear_wait`` term, so that the counters miss the
clear at the start of union-find when no request is up::

    make gating-reference RTL_LIST=build/gating-mutant/files.f GATING_OUT=build/gating-mutant/out

Three runs failed, and the testbench itself failed only the random run::

    directed: first difference at clk_px edge 3387, image resolve_chain:
      mru_tb.dut.u_gating_trace cfg_rdata gated=00000001 reference=00000000
    random: first difference at clk_px edge 62497, image small_a:
      mru_tb.dut.u_gating_trace cfg_rdata gated=00000002 reference=00000001
    reset_cfg: first difference at clk_px edge 48212, image cfg_done:
      mru_tb.dut.u_gating_trace cfg_rdata gated=00000002 reference=00000001

5 Not checked
=============

``make gating-trace`` fails on commit cf22c1e for the reason given in section
3, and no exemption was made for the three groups. The ``clocked`` field was
not seen to fail on a real gate, because no SRAM wrapper of either commit is
on a gated clock. The comparisons ran on the RTL only, not on a netlist, and
only in functional mode with ``scan_en`` at 0. The reference comparison holds
the RTL to one earlier commit, so it serves only while that commit is the
function that the gates must keep.

Final RTL
=========

The bank ports' read and wait gates were removed after this run (commit
2384a93), and the union table's relink enable now reads the entry's valid
flag (commit f6f8de2). On the RTL of commit f6f8de2, ``make
gating-reference`` gives 11 of 11 runs equal to the ungated RTL of commit
4934f3b. The open-gates comparison still fails on it by construction: the
slot, table-entry and write-list registers load in every cycle in which
their gate is enabled and keep no load condition of their own (MRU
Specification, section 6.5), so an always-open gate loads them in every
cycle. It was not run again, and the duty table above is that of commit
cf22c1e.
