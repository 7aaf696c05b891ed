==================================================
eco-3: the starvation guard at the base's own nets
==================================================

Runs eco-1, eco-2 and size-1 copied the fan-in cones of the changed
registers from a new synthesis of revision B into the routed base, and then
reduced what was copied. That method found 95 patch points and 1,898
changed nets, built 241 logic cells and needed 77 repair buffers in the
release build. Counted honestly (run count-1), it added or changed 368 cells
against the limit of 200. Most of that cost comes from the method and not
from the change. The guard only masks requests ahead of eight unchanged
priority chains and adds eight flops. This run replaced the method. The
stage now finds the nets where the routed base already carries what the
guard reads, and builds the guard there.

The run was made in the main build folder, whose base database is the one
of run release-2, at commit f56292a with 8 layout threads. The points,
the patch and its comparison come from ``make eco-points``. The stage, the
proof and the reports come from ``make eco eco-equiv eco-report``. The
figures in the table come from ``make signoff-eco SIGNOFF_ARGS=--release``.

1 Points in the routed base
===========================

``flow/eco_points.py`` simulates the routed base netlist and a netlist of
the base in which synthesis kept the units apart, so that each bank port's
own ports (sequencer request, thread requests, thread nodes, grants) are
named nets. Registers, inputs and macro outputs take the same patterns in
both, drawn from their names. A routed net is a point when its values equal
a function of those named nets, such as a thread's request at a bank
(thread request and the bank bits 6, 1 and 0 of its node). The external,
union and sequencer requests of each bank are drawn afresh for the search,
since an external request is an OR of many registers and is nearly always
set on random patterns.

Every bank has one net for its sequencer request and, with two exceptions,
one for each thread's request. They are the inputs of its priority chain,
each with a fanout of 1 to 3. In bank 6, synthesis merged thread 2's request
into a gate of the chain and into the thread's grant (an OR3 of partial
decodes). In bank 7, it merged thread 3's request, which needs no mask.
Each thread's lost cycle is a net that its wait counter already reads.
Lines of ``build/eco/points/points.txt``::

    bank 6
      seq   -_02718_ (nor2_1, fanout 3, free 5)
      t0    +_03035_ (nor2_1, fanout 3, free 5)
      t1    +_03034_ (nor2_1, fanout 3, free 5)
      t2    merged into _27248_/A2 (select +_03040_ (inv_1, fanout 1, free 7))
            grant at -_03045_ (or3_1, fanout 8, free 0)
      t3    +_03054_ (nor2_1, fanout 1, free 7)
    thread 0
      lost cycle  -_22451_ (nand3b_1, fanout 1, free 7), +net11307 (inv_2, fanout 3, free 5), ...
      loss count  reads -_22451_ (nand3b_1, fanout 1, free 7)

2 Patch
=======

Each bank gets two AOI terms for "neither of two threads requests while
starving", a mask of the sequencer request, and masks of threads 0 to 2.
Thread i yields only to a starving thread above it, because a starving
thread below it already wins. Thread 3 therefore needs no mask. That is 10
cells a bank, and 13 in bank 6, where the merged request is formed once
and masked at the merged gate's input and at the grant. Each thread gets
two scan flops and four gates for its loss count, and two copies of its
starving flag, since 16 guard inputs read it. The chain's loads move to the
masked nets, except the sequencer's wait counter in each bank, which reads
the request together with the grant and must keep the unmasked request.
Every point net keeps free fanout, since its loads move to the masked copy.
No dead base cell is reused.

The patch thus builds 107 logic cells: 10 in each of the eight banks, 3 more
in bank 6, and 6 for each of the four threads. The requirements estimate
the change at about 80 gates and eight flops. The 80 mask and term cells of
the banks meet that estimate; the merged request of bank 6 and the loss
counts with their flag copies add 27. ``build/eco/points/points.txt`` lists
every new cell with its master and its purpose, for example::

    eco_lc0_d0          sg13g2_nor2b_1     thread 0: bit 0 next, cleared on a cycle without loss
    eco_lc0_starving0   sg13g2_and2_1      thread 0 starving (count at 3), banks 0 to 3

Before it writes any command, the script compares the patched netlist with
revision B's unit netlist at every register data and reset input, macro
input and output port. It uses 4,096 random patterns and 3,072 patterns in
which two threads request one bank, the higher one starving, with the
bank's external and union requesters idle and its sequencer idle in half of
them. A first form of the patch passed the random patterns alone, and the
checker then found bank 6's merged request (NOT-EQUIVALENT on 60 points of
bank 6's macro). The contention patterns and the grant mask came from that.
A second form took its flops' reset from a tie cell, since the thread's
unreset registers also have reset pins. The checker reported 8 differing
register clears. The comparison now covers resets. On that second form,
the script was seen to stop with ``reset:...loss_count[0]`` among 8
differing endpoints.

The layout step places each new cell at the mean place of the cells that
it connects to. New flops join the nearest free-running register leaf with
a free sink (no SRAM clock leaf and no gated leaf) and the shortest nearby
scan chain. Repair then adds 27 buffers, 17 for fanout and 10 for slew. Most
go on the starving flags of thread 1, which reach 12 inputs in each half of
the banks. The equivalence checker proved the routed database equal to
revision B's RTL in one run of 12 s.

3 Results
=========

The table compares revision B of run release-2 with this run.

=============================================  ==================  ==================
Figure                                         release-2           eco-3
=============================================  ==================  ==================
Patch points                                   95                  36 nets, 1 pin
Logic cells built by the patch                 241                 107
Flops added                                    8                   8
Repair buffers                                 77                  27
New instances                                  326                 142
Dead cells reused with another function        38                  0
Moved cells                                    4                   0
New, reused with another function, or moved    368                 142
Hop cycle 1 slack (base 3.214 ns)              1.183 ns            2.010 ns
Proof                                          round 3 of a loop   one run
=============================================  ==================  ==================

The sign-off figures of the two databases compare as follows.

=============================================  ==================  ==================
Sign-off figure                                release-2           eco-3
=============================================  ==================  ==================
Setup slack, slow                              +0.368 ns           +0.218 ns
Hold slack, fast                               +0.044 ns           +0.043 ns
Shift setup, slow                              +5.670 ns           +4.776 ns
Register clock skew, slow                      116 ps              149.7 ps
Cell area                                      612,868 um2         611,685 um2
Power, reference workload                      33.58 mW            33.54 mW
Goal cells_added_moved                         330 (fail)          142 (pass)
=============================================  ==================  ==================

The hop cycle figures come from ``scripts/hop_slack.tcl`` on both
databases with the flow's extraction. The sign-off figures come from
``make signoff-eco SIGNOFF_ARGS=--record`` in the main build, which passed
every check and own script. Its only failure was the goal's row in the
pending list, which then had nothing left to cover and was removed. The
record rows of revision B in ``runs/signoff.csv`` were written by that run.
A release run from a fresh clone at the same commit, which a machine stop
cut off before its sign-off ended, gave points, patch commands and a routed
DEF equal to those of this run, byte for byte. Run release-3 then rebuilt
this revision B from a fresh clone and gave every sign-off figure of this
run again.

The register clock skew rose from 116 ps to 149.7 ps, within 0.3 ps of the
target of 150 ps. Each new flop takes a free sink of an existing leaf, so
those leaves carry one or two more sinks. Which arrivals set the skew was
not read in this run. Setup fell
from +0.368 ns to +0.218 ns. The worst setup path was not read in this run.
The repair buffers on thread 1's starving flags were not worked on
further. Run eco-4 read the causes of the skew and of the hop cycle's cost
and changed the placement of the new flops and of the repair buffers.
