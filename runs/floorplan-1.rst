..
   ==========================================================================
   floorplan-1.rst    Floorplan check on a routed DEF
   ==========================================================================

=================================================
floorplan-1: the floorplan check on a routed DEF
=================================================

The floorplan check (``scripts/check_floorplan.tcl``) holds the placed block
to the floorplan and scan targets, and CI runs it on ``placed.def`` of both
grades. Run skew-4 ran it by hand on the routed ``6_final.def`` of the
100 MHz base, where it reported the routing blockages over the macros as
missing and scan chains 0, 1 and 3 as open, with 848 scan flops in no chain.
This run examined both faults and found neither in the routed block. The
check now refuses any DEF that is not a placed one.

Every DEF came from the build of run release-8 (commit 226e6d0) and was
copied to a scratch folder before it was read: the base's ``3_place.def``,
``4_cts.def``, ``5_1_grt.def``, ``5_route.def`` and ``6_final.def`` (md5
``8b73e0c2``, that of runs release-7 and release-8), and ``placed.def`` of
the base and of the 125 MHz grade. The check was run as
``PLACED_DEF=DEF openroad -no_init -exit scripts/check_floorplan.tcl``.

1 The faults
============

Before the change the check gave these lines on ``6_final.def``::

    scan chains: 0:0 1:712 2:739 3:657 4:739 5:739 6:733 7:59, 32 spare flops left out
    FAIL no routing blockage on Metal1 over every macro
    FAIL no routing blockage on Metal2 over every macro
    FAIL no routing blockage on Metal3 over every macro
    FAIL no routing blockage on Metal4 over every macro
    FAIL chain 0 is open after 0 flops
    FAIL chain 1 is open after 712 flops
    FAIL chain 3 is open after 657 flops
    FAIL 848 scan flops are in no chain
    check_floorplan: 8 faults

On ``5_route.def`` and ``4_cts.def`` it gave the four chain faults alone,
and on ``3_place.def`` it passed.

1.1 Routing blockages
---------------------

``flow/keepouts.tcl`` makes 800 layer blockages over the ten macros: 10
each on Metal1, Metal2 and Metal3, and 770 on Metal4 between the supply
pins. The BLOCKAGES sections of ``3_place.def``, ``4_cts.def`` and
``5_route.def`` are equal and hold these 800 with the 6 soft placement
blockages of the channels. ``6_final.def`` holds the 6 soft ones only. The
flow's stock final stage writes the final database, then deletes every
routing obstruction before it writes the final DEF, and its log says::

    Deleted 800 routing obstructions

The blockages were therefore in place through detailed routing and are
missing from the final DEF alone. The macro layer check
(``scripts/check_macro_layers.tcl``), which walks every routed signal wire,
gave the same line on the copies of ``5_route.def`` and ``6_final.def``::

    check_macro_layers: PASS, 37995 routed signal nets, 10 macros, none crossed below Metal5

1.2 Scan chains
---------------

The check traces each chain forward from its scan input and passes only
cells named ``sg13g2_buf*`` between flops. Every scan connection in
``3_place.def`` passes buffers only. In ``4_cts.def`` three of them pass
other cells, and the trace stops at each of them. The table lists them.

=====  ===========  ==============================================  ========================
Chain  Trace stops  Cells between the flops                         Cause
=====  ===========  ==============================================  ========================
0      0 flops      ``port_buffer_0`` (buf_2), then ``hold20089``   port buffer of
                    (dlygate4sd2_1), before ``queue_pixel[5][7]``   ``flow/post_cts.tcl``,
                                                                    then hold repair
1      712 flops    ``_24497_`` and ``rebuffer7776`` (inv_1 pair)   load moved by the
                    from ``write_bank[2]`` to ``read_column[22]``   repair after the tree
3      657 flops    ``_24462_`` and ``rebuffer11335`` (inv_1 pair)  load moved by the
                    from thread 2's ``address[0]`` to ``[6]``       repair after the tree
=====  ===========  ==============================================  ========================

The flops behind the three stops (739, 27 and 82) make the 848. In chains 1
and 3 the pair of inverters was already on the flop's output after
placement, and the timing repair after the tree moved the next flop's scan
input, with some logic loads, from the flop's output to the end of that
pair, so the chain keeps its polarity. The scan shift trace
(``scripts/scan_shift.tcl``) passes buffers, delay cells and inverters,
counts the inverters, and found every chain whole.

2 What covers the routed block
==============================

The scan shift simulation (``make scan-shift`` on the final netlist, part of
``make signoff``) shifts a pattern through every chain and compares each
length with the trace. Its logs in the build were written from an earlier
final database of the same folder, whose route stage was later run again.
This run therefore wrote a netlist from the copied ``6_final.def`` and ran
``make scan-shift`` on it. The trace wrote the same chain lengths as the
build's, and the simulator gave::

    chain 0  traced   739  measured   739  pass
    chain 1  traced   739  measured   739  pass
    chain 3  traced   739  measured   739  pass
    scan flops 5226, in chains 5226, pattern 1574 bits, 2329 shift cycles
    SCAN SHIFT PASS

The rule that only Metal5 crosses a macro is held by the macro layer check
above, which ``make clock-report`` runs on ``5_route.def``. The build's own
log of it gives the same line. The sign-off command's routing check judges
opens, rule violations, shorts and the top layer. Its report in the build,
of the earlier final database, reads 0 of 38,081 signal nets open, 0
violations, 0 shorts and 0 nets above Metal5.

3 The change
============

The check now counts, before any target, the signal nets that hold wiring,
the cells other than clock gates that drive a clock pin (``CLK`` of flops
and gates, ``A_CLK`` and ``B_CLK`` of macros) and the cells that are not
placed. If any count is not zero, it prints an error and exits with status
1. A check that traced chains through every repeater and took the
blockages from the final database could judge a routed block, but the scan
shift and the macro layer check already give those figures there, so the
simpler refusal was chosen. The table gives the check's verdict on each
DEF before and after the change.

=======================  ========================  ==============================
DEF                      Before                    After
=======================  ========================  ==============================
``2_floorplan.def``      not run                   error, 32,305 unplaced cells
``3_place.def``          PASS                      PASS
Base ``placed.def``      PASS                      PASS
Grade ``placed.def``     PASS                      PASS
``4_cts.def``            4 faults                  error, 1,580 clock pin drivers
``5_1_grt.def``          not run                   error, 1,580 clock pin drivers
``5_route.def``          4 faults                  error, 37,995 routed nets
                                                   and 1,580 clock pin drivers
``6_final.def``          8 faults                  error, 37,995 routed nets
                                                   and 1,580 clock pin drivers
=======================  ========================  ==============================

The 1,580 drivers are the 1,548 buffers and inverters of the clock tree and
of the SRAM clock leaves, and the 32 tie cells on the spare flops' clock
pins. The placed DEFs of both grades have none, and their own clock pins
are driven by the ports and the 22 clock gates. The check's lines on the
routed DEF and on the base's placed DEF were::

    Error: check_floorplan judges a placed DEF only, and .../6_final.def holds 37995 routed signal nets, 1580 cells other than clock gates driving clock pins and 0 unplaced cells
    core 2145.60 x 1428.84 um, aspect 1.50, utilization 50.6%, of which 0 spare and spare tie cells 0.0 um2 (0.00%)
    scan chains: 0:739 1:739 2:739 3:739 4:739 5:739 6:733 7:59, 0 spare flops left out
    check_floorplan: PASS

On the grade's ``placed.def`` it gave utilization 50.5%, six chains of 740
flops, one of 735 and one of 59, and PASS, as before the change.

4 Not checked
=============

``make check-floorplan`` was not run, since in a fresh work tree it
rebuilds synthesis and placement. The command of its recipe was run by
hand on both placed DEFs. The sign-off command was not run, and its report
of the earlier final database was read. The final database was not read,
so that it keeps the blockages rests on the final stage's order of
commands. The check's figures for spare cells can no longer be reached,
because the spares go in after the clock tree. A buffer put on a clock net
before the tree would also be refused.
