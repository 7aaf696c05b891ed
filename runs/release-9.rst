..
   ==========================================================================
   release-9.rst    Release run of release 3.1
   ==========================================================================

==============================================
release-9: release run of the 3.1 design files
==============================================

The run was made in a fresh clone of commit 35258a7 beside the project's
work area, with an empty build folder and an empty home folder, on 8
threads::

    make signoff SIGNOFF_ARGS=--release
    make views views-check views-eco views-eco-check grade-views grade-views-check
    make grade-drop-in DROP_IN_DEF=build/grade125/flow/orfs/results/ihp-sg13g2/mru/base/6_final.def
    make picture eco-picture ECO_PICTURE_RUN=release-9

The first command took 56 minutes and ended with exit status 0. The others
passed, and all four took 60 minutes.

1 Verdicts
==========

::

    SIGNOFF PASS mru: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mru_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mru125: 31 passed; not applicable: rebuilt, levels, faults

The lock checks passed on all three levels. The own scripts gave:

::

    clock clk_px: 5167 registers, insertion 1.503 to 1.641 ns, skew 138 ps     (100 MHz base)
    sram offsets: 11 clock pins, -36 to +52 ps                                 (100 MHz base)
    check_clock_tree: PASS                                                     (100 MHz base)
    hop_slack: cycle 1 worst setup slack 3.407 ns, reserve 1.50 ns             (100 MHz base)
    check_eco_clocks: PASS, 8 new or used spare registers on 7 base leaves, 0 base registers removed, 1968 clock cells unchanged, largest clock net 8 of 8
    check_eco_grid: PASS, every supply shape unchanged (VDD 37442, VSS 38497)
    check_eco_macros: PASS, 10 macros at their base places and orientations
    eco_report: cells new, reused with another function or moved: 0 (limit 200)
    hop_slack eco: cycle 1 worst setup slack 0.796 ns, reserve 0.00 ns
    clock clk_px: 5175 registers, insertion 1.400 to 1.522 ns, skew 122 ps     (grade)
    hop_slack: cycle 1 worst setup slack 1.356 ns, reserve 0.30 ns             (grade)
    pins_def: PASS, outline and 402 pins equal those of tests/drop_in/release2_pins.def

The unloaded-cell check passed on all three levels, and the scan shift of
all eight chains and the four-state check passed on the routed base,
revision B and the grade. The views of all three levels were built and
read back (``views-check: every view ... reads back``).

The balance step of the base gave these lines::

    clock_balance: round 1 routed spread 180.0 ps, 1.480 to 1.660 ns, 5178 register and SRAM clock pins
    clock_balance: round 2 routed spread 144.0 ps, 1.506 to 1.650 ns, 5178 register and SRAM clock pins
    clock_balance: round 3 routed spread 139.2 ps, 1.511 to 1.650 ns, 5178 register and SRAM clock pins
    clock_balance: round 4 routed spread 135.8 ps, 1.515 to 1.650 ns, 5178 register and SRAM clock pins
    clock_balance: 18 clock stages sized

The grade's reports folder holds no log of the step, since the grade's
make leaves ``CLOCK_BALANCE_SKEW`` empty.

2 Repeatability
===============

The table gives the md5 of each routed DEF.

===========  ============  ===================================================
Level        ``6_final``   Equal to
===========  ============  ===================================================
Base         ``2d180ed4``  a second clean clone of 35258a7 built to GDS, and
                           build B of run skew-5
Revision B   ``f59fbefb``  revision B of build B of run skew-5
Grade        ``66db010c``  runs release-8 and grade-3
===========  ============  ===================================================

Two clean builds of the base therefore gave the same routed DEF, and the
grade's layout is release 3.0's byte for byte. The grade's sign-off figures
equal those of run release-8 but for the simulation time and the count of
resized cells that its frozen check reads against the base of the same
build, whose clock stages the balance step sized.

3 Figures
=========

The table compares the figures of the 100 MHz levels with those of release
2.0 (run release-8).

===============================  ===========  ===========  ===========  ===========
Figure                           2.0 base     3.1 base     2.0 rev. B   3.1 rev. B
===============================  ===========  ===========  ===========  ===========
Setup slack, slow                +1.299 ns    +1.299 ns    +0.142 ns    +0.135 ns
Hold slack, fast                 +0.030 ns    +0.041 ns    +0.030 ns    +0.041 ns
Shift setup slack, slow          +6.052 ns    +6.052 ns    +6.052 ns    +6.052 ns
Own check, register skew         173 ps       138 ps       --           --
Sign-off arrivals, slow          173.3 ps     138.5 ps     --           138.9 ps
Sign-off arrivals, typical       165.0 ps     157.0 ps     --           156.2 ps
Sign-off arrivals, fast          165.1 ps     159.5 ps     --           159.1 ps
Mean clk_px arrival, slow        1.546 ns     1.556 ns     1.547 ns     1.556 ns
Find-hop cycle 1 slack           3.411 ns     3.407 ns     0.811 ns     0.796 ns
Power, reference workload        20.744 mW    20.798 mW    20.784 mW    20.839 mW
Clock tree buffer power          3.312 mW     3.366 mW     3.321 mW     3.375 mW
Static IR drop                   0.076%       0.077%       0.076%       0.077%
Cells added and moved            --           --           0 + 0        0 + 0
Contention ROI, longest wait     267 cycles   267 cycles   5 cycles     5 cycles
===============================  ===========  ===========  ===========  ===========

The worst hold path of both 3.1 revisions at the fast corner runs from
``u_union_find.u_sequencer.slot_root_value[129]`` into the pass-through's
output stage (``pt_out_data[105]``, +0.041 ns). Revision B's worst setup
path is release 2.0's, from thread 3's ``address[0]`` into thread 2's
``wait_count[0]``. The sign-off command's ``clock_skew_ns`` is the largest
spread over its corners, 0.1595 ns on the base, at the fast corner.

4 Not checked
=============

The 100 MHz levels were balanced and judged at the slow corner's
extraction alone, and the typical and fast corners' spreads of 157 and
160 ps stay over the 150 ps figure (MRU Design Review, section 5, finding
C1). The recorded figures in ``runs/signoff.csv`` were written by the
sign-off command's ``--record`` runs of the base and revision B on this
run's build folder after it ended.
