==================================================
count-1: revision B's cells of run release-2 split
==================================================

Run release-2 counted revision B's change as 326 cells added and 4 moved,
the figure that the sign-off command holds to 200. That figure leaves out the
dead base cells that the stage gave a new logic function. The command lists
those under resized cells, since they keep their name and place. This run
split the change of the release-2 database by what the stage did to each
cell. A base cell that takes a master of another function is counted as a
new cell at that place. A master of the same function at another drive is
counted as a resize.

The split was made at commit 692aaa5 on the release-2 databases, which were
left as they were (``build-rel2``), with the two new counting scripts::

    python3 flow/eco_count.py BASE/6_final.v ECO/6_final.v
    BASE_DEF=... ECO_DEF=... openroad -no_init -exit flow/eco_report.tcl

The second script compares placements and masters of the two DEF files, and
the first compares the pin connections of the two netlists.

The table below gives the split.

==================================================  ======
Cells of the release-2 revision B database          Count
==================================================  ======
New instances                                       326
Dead base cells reused with the same master         25
Dead base cells reused with another function        38
Resized with the same function                      8
Moved                                               4
Removed                                             23
Inputs reconnected only                             292
New, reused with another function, or moved         368
==================================================  ======

Lines of the report::

    eco_count: new instances 326, dead cells reused with the same cell 25, reused with
      another function 38, resized with the same function 8, inputs reconnected only 292, removed 23
    eco_report: reused with another function: _24829_ sg13g2_a221oi_1 sg13g2_nand2_1
    eco_report: cells new, reused with another function or moved: 368 (limit 200)
    FAIL eco_report: 368 cells new, reused with another function or moved, over the limit of 200

The honest figure of release 1.0's revision B is therefore 368 against the
limit of 200, not 330. ``flow/eco_report.tcl`` now fails on this figure and
prints PASS only with the checks that the PASS covers. A dead cell reused
with the same master still counts as no new cell. The script was not run on
the databases of runs eco-1, eco-2 and size-1, which are no longer kept.
