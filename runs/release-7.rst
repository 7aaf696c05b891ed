..
   ==========================================================================
   release-7.rst    Release run of release 2.0
   ==========================================================================

=====================================================
release-7: release run of the 2.0 design files
=====================================================

The run was made in a fresh clone of commit 3fa9960 beside the project's
work area, with an empty build folder and an empty home folder, on 8
threads::

    make signoff SIGNOFF_ARGS=--release
    make views views-check views-eco views-eco-check picture eco-picture

The design files of that commit are those of commit 00169bf; the commits
after it change only documents, run records and the recorded figures. The
first command took 36 minutes 34 seconds and ended with exit status 0. A
first attempt from commit 8d52e49 was stopped after the base's detailed
route, since revision B's recorded setup slack (-0.432 ns) would have failed
the comparison with the recorded figures; commit 3fa9960 recorded revision
B's timing figures of run rev-b-1, and the run was made again from a new
clone.

1 Verdicts
==========

::

    SIGNOFF PASS mru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mru_eco: 31 passed; not applicable: rebuilt, levels, faults

Both lock checks passed, with the power goal of at most 26.0 mW. Every own
script of both revisions passed: the clock check, the hop check, the path
groups, the unloaded-cell check, scan shift and four-state on the routed
base; the ECO stage's report, equivalence, and revision B's macro, grid,
clock, unloaded-cell, scan shift and four-state checks.

2 Figures against run release-6
===============================

================================  ===============  ===============  ===============  ===============
Figure                            Base             Base             Revision B       Revision B
                                  release-6        release-7        release-6        release-7
================================  ===============  ===============  ===============  ===============
Verdict                           PASS             PASS             FAIL             PASS
Setup slack, slow (ns)            +1.299           +1.299           -0.432           +0.142
Hold slack, fast (ns)             +0.030           +0.030           +0.031           +0.030
Worst load against its limit      299.9 / 300 fF   passes           302.9 / 300 fF   passes
Clock skew, sign-off (ps)         173              173              172              173
Register skew, own check (ps)     141              141              --               --
Hop cycle 1 slack (ns)            3.411            3.411            0.746            0.811
Power, reference workload (mW)    20.744           20.744           20.783           20.784
Cell area (um2)                   627,581          627,583          627,581          627,583
Spares connected                  --               --               181              182
Cells added and moved             --               --               0 + 0            0 + 0
Nets routed again                 --               --               431              449
================================  ===============  ===============  ===============  ===============

The base differs from run release-6 in one buffer, ``rebuffer13817``, which
the load repair on the detailed routes (``flow/route_repair.tcl``) sized from
drive 1 to drive 2, and its two nets (run rev-b-1). Revision B's worst path
now ends at thread 2's wait counter bit 0, through the guard and the
base's lost-cycle wire.

The power by kind, from ``scripts/power_breakdown.py`` on the two
revisions' per-instance tables of this run:

=========================  ==========  ==========
Kind (mW)                  Base        Revision B
=========================  ==========  ==========
Registers                  7.069       7.085
Clock gates                0.050       0.050
Clock tree buffers         3.312       3.321
SRAM macros                7.705       7.708
Combinational logic        2.606       2.620
Total                      20.744      20.784
=========================  ==========  ==========

3 Repeatability
===============

The base's routed DEF of this run is byte for byte that of the main
working build, and revision B's routed DEF is byte for byte that of the
second checkout of run rev-b-1, which was built on a copy of an earlier
build folder.

4 Views
=======

The second command built and read back the hand-off views of both
revisions (LEF 2,176.32 x 1,459.08 um with 400 signal pins, netlist of
38,264 instances, SPEF and Liberty of three corners), the picture of the
routed base and the picture of the spares, and ended with exit status 0.
The views were then built again in the same clone after commit 414e8cc,
which extracts the slow and fast parasitics with the sign-off command's
capacitance scale (1.12 and 0.88) and via resistance; that commit changes
no design file and nothing that the sign-off command reads. The views'
own timing reports gave:

========================================  ==============  ==============  ==============
Figure                                    Sign-off        Views, nominal  Views, scaled
                                                          rules           rules
========================================  ==============  ==============  ==============
Base setup slack, slow (ns)               +1.299          +1.288          +1.280
Revision B setup slack, slow (ns)         +0.142          +0.667          +0.194
Base hold slack, fast (ns)                +0.030          +0.017          +0.070
``clk_px`` to ``res_data[0]``, slow       --              2.179 ns        2.159 ns
``clk_px`` to ``res_data[0]``, fast       --              1.036 ns        0.893 ns
========================================  ==============  ==============  ==============

The sign-off command's worst fast-corner hold path runs into the
pass-through's output stage; the views' worst is a node bank's data input,
and their functional report does not list the sign-off command's path.
The views of commit 414e8cc are the ones that ``doc/integration.rst``
describes.
