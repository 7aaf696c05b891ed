=========================================================
size-1: revision B's setup sized on the extracted wires
=========================================================

Run eco-1 proved revision B's patched database equal to its RTL but missed
setup at the sign-off command's slow corner by 0.812 ns, while the ECO
stage's own repair had aimed 0.3 ns beyond zero on global-route estimates.
This run found the cause and put a sizing step after detailed routing into
the stage. It also removed the cells that the stage left without loads and
took buffering out of the stage's setup repair.

The run used the patch of run eco-1: its base (rebuilt on 4 threads), its
revision B synthesis and its counterexamples were copied into a build folder
of their own, and the stage was rerun from its last proof without proving
again (``make -o build/eco/work/counterexamples.txt eco LAYOUT_CORES=4``).
The patch itself came out as in eco-1 (101 patch points, 422 logic cells
built, 308 placed). The whole sign-off command was also run once on the
eco-1 database as it stood (``signoff run signoff/mru_eco.toml -j 2``).

1 Cause
=======

The failing paths run from the thread states through the bank grants to the
loss counts, over long nets that the patch hangs on weak cells. The same
path read by OpenROAD on the ECO database gave -0.073 ns with the flow's
extraction and -0.720 ns with every resistance and capacitance of that
extraction scaled by 1.12, against -0.812 ns at sign-off. The sign-off
command prices its slow corner at 1.12 times the nominal rules, and on these
nets, with input slews of 0.8 to 0.94 ns, that share alone costs 0.65 ns.
Lines of the sign-off report (eco-1)::

    1   55.3891    0.7815    0.6637    6.9557 ^ eco_cell_174/Y (sg13g2_nor4_2)
    1   49.2438    0.9386    1.0769    8.0326 v _26061_/Y (sg13g2_nand4_1)
    2  127.1131    0.6734    0.7888   10.7059 v _46525_/Y (sg13g2_inv_1)
                                       -0.8116   slack (VIOLATED)

2 Fix
=====

After detailed routing and antenna repair, ``flow/eco_size.tcl`` extracts
the routed wires with the platform's rules, scales them by 1.12
(``flow/scale_spef.py``) and repairs setup by resizing and pin swaps alone,
with the clock tree, the macros and every net held. Fill comes out before
and goes back wherever no cell now stands, the resized cells are legalized
with all other cells locked, and the nets on their pins are routed again.
The step repeats on a fresh extraction until the scaled slack reaches
0.2 ns, for at most three rounds. The repair before routing now only sizes,
since the logic that it rebuilt (``remap`` cells) counted as added cells,
and cells left without loads are removed after the patch and after that
repair.

The table compares the ECO of run eco-1 with the same patch after the fix.

===================================  ===============  =================
Figure                               eco-1            size-1
===================================  ===============  =================
Cells without loads removed          --               54
Cells added by repair before route   226              102
Cells resized after routing          --               11 (0 moved)
Scaled slow setup after routing      -0.720 ns        +0.113 ns
Sign-off setup, func, slow           -0.812 ns        +0.029 ns
Sign-off hold, func, fast            +0.054 ns        +0.053 ns
Cells added / removed / moved        483 / 42 / 0     371 / 57 / 0
===================================  ===============  =================

The sign-off figures of the second column come from ``signoff run
signoff/mru_eco.toml --only frozen,timing`` on that database: frozen,
parasitics, electrical, slack, corners, clocks, constrained, exceptions and
sdc passed. After it the stop of the sizing rounds was raised from 0.05 to
0.2 ns of scaled slack, since the sign-off command read 0.08 ns less than
the scaled extraction. The rerun with that stop repeated the first two
rounds exactly and resized 3 more cells in a third, which took the scaled
slack to +0.386 ns with 371 cells added and none moved. The equivalence
checker proved that database equal to revision B's RTL (``make
eco-equiv``), and the sign-off command's
timing checks passed on it with +0.300 ns of setup at the slow corner and
+0.053 ns of hold at the fast one.

3 Whole sign-off on the eco-1 database
======================================

The whole sign-off command on the eco-1 database as it stood failed only
its slack (the 0.812 ns above), its cell goal (``cells_added_moved`` 483)
and its record, since ``runs/signoff.csv`` has no row for revision B yet.
Every other check passed, DRC, LVS, IR drop (0.112%), power (33.99 mW), the
bench on revision B's RTL (contention wait 5 cycles) and the gate-level
simulation among them.

4 Not done here
===============

The cell goal is still missed by 171 cells. Of the 371 added cells, 261 are
patch logic (57 of them inverters) and 100 are buffers that repair added for
fanout and slew on base nets that the patch loaded past the Liberty fanout
limit of 8. Preferring, among routed nets of equal signature, one below that
limit changed the count by three cells. Moving new loads of a net past the
limit onto nets that buffers join to it moved 13 loads, and repair still
added 101 buffers (370 cells added and 6 moved). Neither was kept. The run did not
use the base of the release flow, on which no proof round of the stage is
proved (run release-1).
