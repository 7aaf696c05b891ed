..
   ==========================================================================
   compact-4.rst    Compact derivative signed off
   ==========================================================================

========================================
compact-4: compact derivative signed off
========================================

This run is compact-1's floorplan and placement, with two changes from run
compact-3: the repair inverters that drive nothing are removed at the start
of the clock tree stage, and the trunk from ``clk_px`` to the tree's first
branch takes the largest drive. It was built with commit 1cb10f4's scripts
in the working build (``make signoff-compact``), and the sign-off command
was run once more with ``--record`` to write the level's figures to
``runs/signoff.csv``.

1 Layout
========

The placed block is compact-1's (``doc/images/compact_placed_a.png``).
Before the tree three inverters were removed::

    drop_unloaded: rebuffer7536 (sg13g2_inv_1) drives nothing, removed
    drop_unloaded: rebuffer16393 (sg13g2_inv_1) drives nothing, removed
    drop_unloaded: rebuffer16414 (sg13g2_inv_1) drives nothing, removed
    post_cts: trunk stage clkbuf_0_clk_px sg13g2_inv_8 to sg13g2_inv_16

The tree builder gave the topology of compact-1, whose first branch follows
the root inverter. Global routing ended without overflow (one edge over its
adjusted capacity, with free tracks) and with no negative slack, and the
balance step took the spread from 164.6 to 127.3 ps in three rounds.

2 Figures
=========

The figures of the own checks and of the sign-off command are listed below.

==============================================  ================================
Figure                                          compact-4
==============================================  ================================
Die, core                                       2,378,170 um2, 2,282,486 um2
Utilization at placement, and routed            67.8%, 68.9% (sign-off)
Cells placed, of them spare and tie             36,402, 676 and 219
Setup slack, slow; hold slack, fast             +1.278 ns, +0.072 ns
Shift mode setup, slow                          +6.111 ns
Hop cycle 1 setup slack (reserve 1.5 ns)        +2.757 ns
Sort memory read, setup                         +1.329 ns
clk_px insertion, slow (own check)              1.450 to 1.583 ns
Register skew, slow, typical, fast (own check)  132, 104, 96 ps
SRAM clock offsets, slow                        -27 to +35 ps
Free leaf slots in the guard area               330 (8 needed)
Wait counters from their threads                92 to 190 um
East pass-through gate                          (1,896, 423) um, in its stage's
                                                region at the column's south end
Static IR drop, worst rail                      0.083% (0.997 mV)
Power, reference workload                       20.40 mW (clock tree 3.06 mW)
Reference workload, contention wait             32,839 cycles, 5 cycles
DRC, LVS, antennas                              clean
Unloaded cells (own check)                      none
Sign-off command                                SIGNOFF PASS, 29 checks
==============================================  ================================

The sign-off command's ``clock_skew_ns``, the largest spread over its
corners, reads 132 ps, and its mean clk_px arrival is 1.511, 0.983 and
0.680 ns at the slow, typical and fast corners. Its worst setup path is the
sort memory's read into the sequencer's index word, and the own path groups
give hold +0.051 ns at the fast corner on a scan input of the output unit.

3 Checks seen to fail
=====================

The floorplan check reads its utilization, aspect and strip targets from the
level's layout settings. On the derivative's placed DEF with the base's
settings (``FLOW_CONFIG=flow/config.mk``) it failed as it must::

    FAIL core aspect 1.64 is outside 1.40 to 1.60
    FAIL utilization 67.8% is outside 45.0% to 55.0%
    check_floorplan: 2 faults

With the derivative's settings the same DEF passed. The pin-order table's
check (``scripts/pin_table.py --check``) failed on the derivative's routed
DEF against the base's table and passed against its own. The own clock
check at the slow corner failed on run compact-2's insertion of 1.704 ns.

4 Not checked
=============

The count of 73 nets with more than 50 um of Metal5 over the sort memory
comes from reading the routed DEF's segments and was not traced net by net.
The other corners of the balance step were not balanced, since the own check
passes there. A second clean build of this level was made only by the release
run (release-10).
