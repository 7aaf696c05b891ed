====================================================
eco-2: fewer logic cells in revision B's patch
====================================================

The run cut the logic cells that the ECO stage adds to the routed base for
revision B's starvation guard, on commit 6578880. It started from run
eco-1's base database and revision B netlist in the same build, which were
kept as they were (make was told to take both as up to date, because later
changes to the base flow would have rebuilt them). The command was::

    make eco LAYOUT_CORES=4

The stage took 7 minutes on 4 threads. Round 1 differed from the revision B
RTL, round 2 was proved equal to it, and the stage then laid out the proved
netlist. The repair step of this run is still the one of run eco-1.

1 Cause and fix
===============

In run eco-1 most new logic cells came from three sources: unchanged logic
that no stable routed net carried, patch points whose routed net already had
the new value once the routed logic in front of it was rewired, and
inverters (80 of the 270 new cells left after reuse in one trial). The
patch now takes these steps:

* A net of the changed region that no rewired or gated pin reaches keeps
  its routed function, so it stands for an unchanged net of revision B as a
  stable net does.
* Once every patch point is chosen, a group of moved loads goes to a routed
  net whose rewired value equals its new value, or to one inverter on a net
  with the opposite value, where that is cheaper than the new cone. A move
  that would close a loop falls back to the cone (none did).
* An inverter behind a new gate that feeds nothing else becomes the gate's
  complement, two inverters in a row go, and an inverter that feeds only new
  two-input gates goes into their forms with an inverted input.
* The loss-count flops are scan flops with both outputs, and new logic that
  reads them inverted takes Q_N.
* New cells take dead cells nearest first, then by reassignment, within
  60 um of their target (120 um for the same master, 40 and 80 um before).

Guard-conditioned patches, one gate on a routed net and a guard signal, were
tried and dropped. With any changed net as the guard signal, 52 of 117
groups fitted on the patterns, but 20 of the 31 gates taken closed loops
and the checker found the netlist different (a gate on bank 6's address).
With guard signals held to nets whose logic is constant while the loss
counts are zero, 10 groups fitted and 5 were taken, but their signals cost
29 cells, and the count came out one cell lower than without them.

2 Results
=========

The table lists each trial round, all on run eco-1's 16 counterexamples, and
the stage of this run. Added logic cells are those built less those placed
on dead cells, without the 8 flops and the repair.

=============================================  =====  ========  =====  ================
Trial                                          Built  On dead   Added  Proof
=============================================  =====  ========  =====  ================
Method of run eco-1                            422    122       300    equal
Unchanged logic from quiet routed nets         362    92        270    equal
Same, with guard gates on any changed net      359    87        272    differs
Same, guard signals constant while idle        359    88        271    differs
Same, with inverters folded                    341    87        254    not equal
Guard gates, moves to routed nets, folding     332    76        256    equal
Moves to routed nets, folding, matching        333    83        250    equal
Same, with Q_N of the loss counts              327    83        244    equal
Same, dead cells within 60 um                  327    97        230    equal
Stage of this run, round 2                     285    69        216    equal
=============================================  =====  ========  =====  ================

The stage's log gave::

    eco_patch: 90 patch points, 21 gated inputs, 1887 changed nets computed by routed logic
    eco_patch: 23 patch groups move to routed nets that carry their new value
    eco_patch: 0 moves on loops replaced, 13 inverters folded, 0 new cells without loads removed
    eco_patch: 285 logic cells built from the new netlist
    eco_patch: 90 cells left dead, 0 antenna diodes removed
    eco_place: 69 new cells on dead cells (39 with a new master), 21 dead cells removed
    eco_place: 17609 endpoints match the new netlist
    eco_route: repair added 80 cells, largest move 0.0 um

The ECO report (``eco_report.tcl`` on the final DEF) compares with run eco-1
as follows.

=========================  ======  ======
Figure                     eco-1   eco-2
=========================  ======  ======
Logic cells built          422     285
New cells on dead cells    122     69
Added logic cells          300     216
Cells added by repair      226     80
Cells added / removed      483/42  304/21
Cells resized / moved      54/0    39/0
=========================  ======  ======

The second round differs from the trials because its counterexamples
differ from run eco-1's, and fewer patch points were needed.

3 What failed and what was not checked
======================================

The 200-cell limit is still missed, by 104 cells with this run's repair.
Without the repair's 80 cells the patch adds 224 cells (216 logic cells and
8 flops). The equivalence checker's run on the routed ECO database, the ECO
report's timing and the sign-off command were not run on this database, so
its slack is unknown. Dead cells up to 60 um from their target lengthen the
wires of some new logic, which may cost slack. Which points a failed round
reports depends on the checker's search, so the count can move between
builds. The stage's check that every endpoint of the patched netlist
matches revision B on the patterns, and its loop check, were seen to fail
(a loop through ``_04936_`` in the first trial of the guard gates).
