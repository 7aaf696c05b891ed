===================================================================
views-2: revision B's views and own checks on the eco-1 database
===================================================================

The run took revision B's routed database of run eco-1 through the hand-off
views and the own checks of revision B, to find what breaks before the
release run. The database misses setup and the cell limit, so its figures
are not release figures. Its files (``6_final`` odb, def, gds, v, spef and
sdc), its base copy (``6_final`` odb and def) and revision B's synthesis were
copied into ``build/eco/flow``, ``build/eco/base`` and ``build/eco/synth``,
so the ECO stage was not run again. The commands were::

    make views-eco -j 3
    make views-check VIEWS_OUT=build/views/eco -j 3
    make eco-own-checks ECO_CHECK_START=$B/eco/base/6_final.def \
      ECO_CHECK_DEF=$B/eco/flow/6_final.def ECO_CHECK_DB=$B/eco/flow/6_final.odb
    make eco-checks-selftest -j 3 ECO_CHECK_START=$B/eco/base/6_final.def
    make pin-table-check PIN_DEF=build/eco/flow/6_final.def
    make unloaded-cells UNLOADED_DEF=...

``$B`` is the absolute path of the build folder, and the last command was
run on the base of the main build and on that of run eco-1. The views took
39 s, the read-back 29 s, the own checks 74 s and the self-test 136 s.

1 Views
=======

Every view was built and read back without a change to the views' rules.
``make views-eco-check`` was added so that the read-back of revision B needs
no folder name. Excerpt of the read-back::

    views_check: gds top cell mru 2176.32 x 1459.08 um, 413 cells, no undefined cell
    views_check: netlist mru.v 36944 instances, 400 ports
    views_check: spef mru_slow_1p08V_125C.spef annotated, 112 unloaded drivers; mru_func.sdc setup -0.073 ns, hold 0.174 ns
    views_check: liberty slow_1p08V_125C clk_px to res_data[0] 1.866 ns, roi_data[0] setup -0.478 ns
    views_check: liberty fast_1p32V_m40C clk_px to res_data[0] 0.804 ns, roi_data[0] setup -0.231 ns
    views_check: clock-to-output slow / fast 2.32

Each model is written in a layout session of its own with only its corner's
Liberty files, from the functional constraints with ``set_driving_cell``
removed, and the procedure file that they source sets no driver. The fast
model's clock-to-output was compared with the timer on the routed database
in a fast-corner session, which gave 0.806 ns at ``res_data[0]`` against
0.804 ns in the model (slow: 1.900 and 1.866 ns). The fast model therefore
holds the fast corner's delays.

The figures of revision B are compared below with the base views of run
views-1.

===============================  ============  ============
Figure                           views-1       views-2
===============================  ============  ============
func setup, slow                 1.343 ns      -0.073 ns
func hold, fast                  0.074 ns      0.075 ns
shift setup, slow                5.842 ns      5.826 ns
Worst port setup, slow           2.553 ns      2.548 ns
Worst port hold, fast            0.074 ns      0.075 ns
Power, default activity          78.1 mW       79.1 mW
IR drop VDD / VSS, typical       4.96 / 4.81   4.78 / 5.08 mV
Unloaded drivers                 65            112
===============================  ============  ============

The setup and shift figures match the ECO report of run eco-1 (-0.073 and
5.827 ns). The 112 unloaded drivers are the 64 unused SRAM outputs and the
48 cells of section 3. The pins of the ECO DEF match the pin table of the integration
notes.

2 Own checks
============

The macro, grid and clock checks, the scan shift and the four-state run
passed. Excerpt::

    check_eco_macros: PASS, 10 macros at their base places and orientations
    check_eco_grid: PASS, every supply shape unchanged (VDD 37442, VSS 38497)
    check_eco_clocks: PASS, 8 new registers on 3 base leaves, 0 base registers removed, 1756 clock cells unchanged, largest clock net 8 of 8
    chain 0  traced   739  measured   739  pass
    chain 7  traced    59  measured    59  pass
    scan flops 5232, in chains 5232, pattern 1576 bits, 2332 shift cycles
    FOUR STATE PASS

Every flop of the database is a scan flop, the eight loss-count flops
included (``sg13g2_sdfrbpq_1``). The self-test caught its five faults and
passed its legal stand-in on the eco-1 base.

One fault of the targets was found and mended. ``eco-scan-shift`` and
``eco-four-state`` ran a child make with the ECO database as ``CHECK_DB``,
and in that child the database's rule leads back to the ECO stage. A child
make gets no ``-o`` option, so ``make -o build/eco/flow/6_final.gds
eco-scan-shift`` would have run synthesis, the base flow and the ECO stage
(seen with ``make -n``). The netlist is now written in the parent make and
handed to the child by its absolute path, which no rule names.

==============================================  ================================  ======================
Command on the copied database                  Before                            After
==============================================  ================================  ======================
``make -o .../6_final.gds eco-scan-shift``      synthesis, base flow, ECO stage   netlist and simulation
``make -o .../6_final.gds eco-four-state``      synthesis, base flow, ECO stage   netlist and simulation
==============================================  ================================  ======================

After the change ``eco-scan-shift`` failed on a missing database (no rule),
on a database cut to 1 MB (``ORD-0054``), and the scan shift failed on the
ECO netlist with one loss-count flop's scan input moved to its data input
(``chain 2  traced 0  measured 0  FAIL``).

3 Cells that drive nothing
==========================

A new check (``make unloaded-cells``, and ``eco-unloaded-cells`` among
revision B's own checks) lists every standard cell none of whose outputs has
a load. Macro outputs are left out. Results:

==================================  ======  ====================================================
Database                            Cells   Found
==================================  ======  ====================================================
base of the main build              0       every output of 36,240 logic cells has a load
base of run eco-1 (4 threads)       1       ``_44381_`` (``sg13g2_inv_1``) at (178.56, 1296.54)
revision B of run eco-1             48      36 ``eco_cell_*``, 4 ``rebuffer*``, 7 base cells
                                            and ``_44381_``
==================================  ======  ====================================================

In revision B the dead cells are 25 ``sg13g2_inv_1``, 18 ``sg13g2_or2_1``
and 5 ``sg13g2_and2_1``. The 7 base cells (``_25809_``, ``_25812_``,
``_26067_``, ``_26245_``, ``_26373_``, ``_26397_``, ``_26422_``) had loads in
the base and lost them in the ECO, and some of them took new inputs from the
stage. Followed back through cells that feed only dead cells, 55 cells are
dead, 44 of them added by the ECO. The ECO stage's sweep of dead cells
therefore misses cells, and its count of added cells holds at least 44 that
serve nothing. The check was seen to fail on both eco-1 databases, on a
missing DEF and on a DEF cut to 2 MB.

The eco-1 base is not the base of the main build, which has 156,325 DEF
components against 156,066, so the base that the release run's ECO starts
from must be the signed-off one.

4 What failed and what was not checked
======================================

``eco-own-checks`` ends ``5 of 6 passed, failed: eco-unloaded-cells`` on
this database. The setup miss and the cell count of run eco-1 stand. The
sign-off command was not run on the views or on the database. The IR drop of
the views takes the default activity, not the workload's. The DRC and LVS
decks, the bench on the ECO netlist and equivalence were not run here.
