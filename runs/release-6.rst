..
   ==========================================================================
   release-6.rst    Release run of the gated base and revision B
   ==========================================================================

=====================================================
release-6: release run of the 2.0 design files
=====================================================

The run was made in a fresh clone of commit 74f8027 with an empty build
folder and an empty home folder, on 8 threads::

    make signoff SIGNOFF_ARGS=--release
    make views views-check views-eco views-eco-check picture

The design files, flow and checks of that commit are those of commit
4b482f1 (run gating-2). The clone lay outside the project's work area, where
no copy of the locked limits stands beside it, so the lock check had nothing
to compare and reported N/A; run gating-2 passed it. The first command took
40 minutes 59 seconds and ended with exit status 2, since revision B failed.
The second ended with exit status 0.

1 Base
======

Every own script passed, with the figures of run gating-2 (register skew
141 ps, hop cycle 1 3.411 ns). The base's routed DEF is byte for byte that
of run gating-2. The sign-off command gave, with the release bars::

    SIGNOFF PASS mru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

2 Revision B
============

The ECO stage, its reports and revision B's own checks passed, and the
sign-off command gave::

    SIGNOFF FAIL mru_eco (not signed off): 28 passed; failed: slack, electrical;
      not applicable: lock, rebuilt, levels, faults

with setup slack -0.432 ns into three loss-count flops (0.829 ns in all)
and one buffer at 302.9 fF against 300 fF. The working build of run
gating-2 had given -0.377 ns and 301.9 fF, because the ECO stage's spare
assignment summed its net costs in hash order, so ties fell differently
from run to run. Commit ffa6a65 sums them in name order. Two builds with
different hash seeds then gave the same database, netlist, points and
edits, and the same figures as this run (-0.432 ns, 302.9 fF, ``make
eco-report`` in the working build), which are the ones recorded.

3 Views
=======

The hand-off views of both revisions were built and read back (LEF
2,176.32 x 1,459.08 um with 400 signal pins, netlist of 38,264 instances,
SPEF and Liberty of three corners). Revision B's views are those of the
database of this run. The picture of the routed base
in ``doc/images`` comes from this run.
