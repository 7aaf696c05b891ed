..
   ==========================================================================
   integration.rst    Integration notes of the MRU block
   ==========================================================================

=====================
MRU Integration Notes
=====================

1  Block
========

The MRU is a hard block of one flat level (``mru``) in IHP SG13G2, with a
die of 2,176.32 x 1,459.08 um that was fixed at RTL freeze. It contains ten
SRAM macros and 37,645 placed standard cells, by the sign-off command's
count on the routed database of run release-11. They include 1,000 spare
cells and the 318 tie cells of their inputs, as the spare placement of the
same run reports them. It is closed at 100 MHz at the slow corner. The ISP's
137-bit write bus to the frame-buffer controller crosses the block from west
to east through two register stages. Signals use Metal1 to Metal5, and
TopMetal1 and TopMetal2 carry the block's power grid, so the chip routes no
signals over the block. Ports and protocols are specified in the MRU
Interface Specification. Release 4.1 carries a fix of the register port,
for which every level was placed and routed again. The outline, pins, macro
places and power grid are those of release 2.0, and the placement, clock
tree and spare cells are new.

Two revisions are delivered. Revision B adds a starvation guard to the bank
arbiters as a metal-only change on 201 of the base's spare cells, by the ECO
stage's log of run release-11. It adds, moves, removes and resizes no cell
and shares every base layer with the base revision, so the macros, pins,
power grid and supply straps below hold for both. Its clock tree differs
only in the eight spare flops of its loss counts, which join six existing
register leaves. The sign-off command's frozen check of revision B, which
includes ``base_layers`` along with the ports, pins, pin order, outline and
clock tree (the spare flops excepted), passed (run release-11). Revision B
also adds the read-only REVISION register at offset 0x20, which reads 1 on
revision B and 0 on the base, so software can tell which revision it runs on
(MRU Interface Specification, section 4.2).

A 125 MHz grade, a new layout with revision B's function in the same outline
and pins, is described in section 8. The compact derivative, a new layout of
the same function at 100 MHz in three quarters of the die area, with an
outline and pins of its own, is described in section 9.

2  Pins
=======

2.1  Pin order
--------------

The signal pins are listed below by interface, in order along each edge. West
and east pins run from south to north, and north and south pins from west to
east. Centres are die coordinates. The table is generated from the routed DEF
by ``scripts/pin_table.py`` (``make pin-table``), and ``make pin-table-check``
compares it with the pins of a DEF.

.. include:: pins.inc

The north and south pins sit in the IO column at the west end of the block,
because the macro rows take the rest of those edges.

2.2  Pass-through alignment
---------------------------

The pass-through pins are centred on the block's mid-height at a pitch of
2.52 um on Metal3, and each east pin sits at the same height as the west pin
of the same bit. The ISP on the west and the frame-buffer controller on the
east therefore see the same bit order, and the bus runs straight through.
``clk_px`` takes the west slot between ``pt_in_data[59]`` and
``pt_in_data[60]``, and the east slot at that height is left empty.

2.3  Supply pins
----------------

The supply pins are horizontal TopMetal2 straps, 3 um wide, that run from
x = 15.36 um to x = 2,160.96 um. ``VDD`` has 28 straps from y = 52.92 um to
1,413.72 um and ``VSS`` has 29 from y = 27.72 um to 1,438.92 um, each at a
pitch of 50.4 um, so the two nets alternate every 25.2 um. The chip grid must
join every strap at both of its ends.

3  Clocks and Resets
====================

The clocks and resets that the chip must supply are listed below.

==========  ==============  ================================================
Pin         Requirement     Note
==========  ==============  ================================================
clk_px      100 MHz         Also drives the pass-through
clk_cfg     40 MHz          Asynchronous to ``clk_px``
rst_px_n    low for at      Asserted asynchronously, released inside the
            least 125 ns    block through a synchronizer
            (5 ``clk_cfg``
            periods)
rst_cfg_n   low for at      Asserted asynchronously, released inside the
            least 75 ns     block through a synchronizer
            (3 ``clk_cfg``
            periods)
==========  ==============  ================================================

Both resets must be asserted at power-up, with both clocks running. Each
reset may also be asserted alone. The reasons for the minimum lengths and
the effect of a reset of one domain alone are given in the MRU
Specification, section 6.4. A register-port request that is shown while
``rst_cfg_n`` or its synchronizer holds the port is not an access. After a
``clk_cfg`` reset, the end of a job clears only the busy flag of the job
that its own START began, so a job that ran through the reset cannot end a
job started after it (MRU Interface Specification, sections 4.2 and 9). In
scan shift both clocks run at 50 ns, and with ``test_mode`` at 1 the resets
act directly from their pins.

The mean clock arrival at the registers, which the chip uses to balance the
neighbours against the block, is given below for each corner and revision.
It is the mean arrival that the sign-off command reports for each clock,
against which it also measures the port skew, on the routed databases of
run release-11. The timing views carry the same tree as clock tree paths.

===================  ==========  ==========  ============  ============
Corner               clk_px,     clk_cfg,    clk_px,       clk_cfg,
                     base        base        revision B    revision B
===================  ==========  ==========  ============  ============
slow, 1.08 V, 125 C  1.640 ns    0.343 ns    1.642 ns      0.344 ns
typ, 1.20 V, 25 C    1.037 ns    0.214 ns    1.038 ns      0.215 ns
fast, 1.32 V, -40 C  0.689 ns    0.143 ns    0.690 ns      0.144 ns
===================  ==========  ==========  ============  ============

At the slow corner every ``clk_px`` port register lies within 50 ps of that
mean on the base and within 49 ps on revision B, by the sign-off command's
port skew (run release-11). The mean ``clk_px`` arrival of revision B is
1.8 ps later than that of the base at the slow corner, 1.2 ps later at the
typical corner and 0.8 ps later at the fast corner, and its ``clk_cfg``
arrival differs by less than 1 ps (run release-11).

A clock gate whose registers spread over more than 700 um is copied before
legalization, and each copy takes the clock, enable and test enable nets of
its gate and a share of its registers. The base holds 11 such copies, by
the layout log of run release-11: two of the engine's gate, one each of the
loader's and the resolve unit's gates, and one each of the union unit's
work, write and five entry gates. Revision B keeps them. The netlists of
the views therefore hold more clock gates than the RTL, each copy named
after its original with ``_copy_1`` or ``_copy_2``, and an equivalence
check against the RTL must pair every copy with its original.

4  Pass-Through
===============

Every beat leaves ``pt_out_*`` exactly two ``clk_px`` cycles after it enters
``pt_in_*``, whatever the block is doing. The stages have no reset, so
``rst_px_n`` never drops or delays a beat. The data and tag stages load only
on a valid beat, so ``pt_out_data`` and ``pt_out_tag`` hold the last beat while
``pt_out_valid`` is 0. In scan shift the stages are on the scan chains, and
the frame-buffer controller must ignore the bus then.

5  Port Timing
==============

The block is timed with the external delays below, against the mean clock
arrival at its port registers. Every input is driven by ``sg13g2_buf_4`` and
every output drives 10 fF.

============================  ========  =====  ===========  ==========
Pins                          Clock     Mode   Input        Output
============================  ========  =====  ===========  ==========
``roi_*``                     clk_px    func   4.5 ns       4.5 ns
``res_*``                     clk_px    func   4.0 ns       4.0 ns
``pt_*``                      clk_px    func   5.5 ns       5.0 ns
``cfg_*``, ``irq_done``       clk_cfg   func   12 ns        12 ns
``scan_*``, ``test_mode``     both      func   4.0 ns       4.0 ns
all                           both      shift  20 ns        20 ns
``rst_px_n``, ``rst_cfg_n``   none      func   10 ns max    none
============================  ========  =====  ===========  ==========

The chip must meet the same figures from its side. The time that these
budgets leave inside the block is derived in the MRU Specification, section
9.2. It is compared below with the worst slack of each interface in the
timing reports of the base revision's views (run release-11), with setup at
the slow corner and hold at the fast corner in functional mode.

==============================  =======  ===========  ==============  ==============
Interface                       Budget   Left inside  Setup, slow     Hold, fast
==============================  =======  ===========  ==============  ==============
ROI stream in                   4.5 ns   5.2 ns       2.347 ns        0.104 ns
``roi_ready`` out               4.5 ns   5.2 ns       3.735 ns        0.283 ns
``res_ready`` in                4.0 ns   5.7 ns       3.152 ns        0.109 ns
Result stream out               4.0 ns   5.7 ns       4.781 ns        0.133 ns
Pass-through in                 5.5 ns   4.2 ns       3.025 ns        0.098 ns
Pass-through out                5.0 ns   4.7 ns       3.755 ns        0.109 ns
Register port in                12 ns    12.7 ns      10.544 ns       0.137 ns
Register port and irq out       12 ns    12.7 ns      11.356 ns       0.132 ns
Reset inputs (max delay)        10 ns    10 ns        9.323 ns        none
==============================  =======  ===========  ==============  ==============

In shift mode the worst port setup slack of the base, the reset inputs
aside, is 26.847 ns at the slow corner and the worst port hold slack
0.098 ns at the fast corner (run release-11).

Revision B has the same budgets. Its port slack is given below, from the
timing reports of its views (run release-11), read as for the base.

==============================  ==============  ==============
Interface                       Setup, slow     Hold, fast
==============================  ==============  ==============
ROI stream in                   2.347 ns        0.105 ns
``roi_ready`` out               3.756 ns        0.282 ns
``res_ready`` in                3.153 ns        0.109 ns
Result stream out               4.875 ns        0.133 ns
Pass-through in                 3.024 ns        0.098 ns
Pass-through out                3.756 ns        0.120 ns
Register port in                10.370 ns       0.138 ns
Register port and irq out       11.377 ns       0.124 ns
Reset inputs (maximum delay)    9.323 ns        --
==============================  ==============  ==============

In shift mode the worst port setup slack of revision B, the reset inputs
aside, is 26.847 ns at the slow corner and the worst port hold slack
0.098 ns at the fast corner (run release-11). The sign-off command's timing
of revision B, which covers both modes, passed (run release-11).

6  Power
========

6.1  Supply and IR drop
-----------------------

The block has one supply, ``VDD`` with ``VSS``, at 1.2 V nominal. The static
IR-drop limit of 3% per rail (32.4 mV at 1.08 V) is shared between the chip
grid and the block grid, since their drops add. The block's grid is held to
2% (21.6 mV) from its TopMetal2 pins, so the chip grid must keep its own drop
to those pins within 1% (10.8 mV).

The drop inside the block is compared with that share below. The sign-off
command measured it on both revisions in run release-11 at the typical corner,
with the activity of the reference workload and each TopMetal2 strap fed at
both ends.

=====  ============  =================  =================  ===============
Rail   Block share   Base               Revision B         Share taken
=====  ============  =================  =================  ===============
VDD    21.6 mV       0.846 mV (0.07%)   0.851 mV (0.07%)   4%
VSS    21.6 mV       0.823 mV (0.07%)   0.828 mV (0.07%)   4%
=====  ============  =================  =================  ===============

The IR-drop report of the views feeds the straps at the same points but
takes the default activity of 0.1 transitions per clock period on every
input. On the base it gives 49.1 mW, 2.3 times the workload's power, and a
worst drop of 4.16 mV on ``VDD`` and 4.39 mV on ``VSS``, 20% of the block
share (run release-11). Run views-1 gave 78.1 mW and 4.96 mV on an earlier
database. On revision B the report gives 49.4 mW and a worst drop of
4.23 mV on ``VDD`` and 4.42 mV on ``VSS``, 20% of the block share (run
release-11).

6.2  Workload power
-------------------

The power of the reference workload run is given below for both revisions.
On the base the run takes 332.2 us at 10 ns and holds one job on a 64 x 64
ROI of 32,853 cycles. On revision B it takes 332.1 us, with a job of 32,839
cycles. The sign-off command computed the power in run release-11 at the
typical corner in functional mode, from the activity of each revision's
testbench run. That run has no cell delays, so glitch power is left out.

=====================  ==========  ============
Group                  Base        Revision B
=====================  ==========  ============
Clock tree             3.52 mW     3.53 mW
Registers              7.06 mW     7.07 mW
Combinational logic    2.66 mW     2.69 mW
SRAM macros            7.71 mW     7.71 mW
Total                  20.94 mW    21.00 mW
=====================  ==========  ============

Of each total, 0.01 mW is leakage. The whole run takes 6.96 uJ on the base
and 6.98 uJ on revision B (run release-11).

7  Hand-Off Views
=================

7.1  Targets and folders
------------------------

The views are built from a routed database by ``make views`` and read back by
``make views-check``. The targets and folders of both revisions are given
below. Either build target takes another database as ``VIEWS_DB`` and another
folder as ``VIEWS_OUT``, and ``make views-check VIEWS_OUT=...`` reads any
folder back.

==========  ================================================  ==================  ====================
Revision    Database                                          Target              Folder
==========  ================================================  ==================  ====================
Base        ``build/flow/orfs/results/ihp-sg13g2/mru/base/``  ``make views``      ``build/views/base``
            ``6_final.odb``
Revision B  ``build/eco/flow/6_final.odb``                    ``make views-eco``  ``build/views/eco``
==========  ================================================  ==================  ====================

``make views-eco`` stops with a message while revision B's folder does not
exist, and ``make views-eco-check`` reads that folder back. The views of
both revisions were built and read back in run release-11, from the routed
base database and from revision B's ECO database of the same build.

7.2  Files
----------

Each folder holds the files below, with the same names for both revisions.

======================================  ===================================================
File                                    Content
======================================  ===================================================
``mru.gds``                             Layout, with the SRAM macros merged
``mru.lef``                             Abstract with pins, and obstructions over the
                                        whole outline on Metal1 to TopMetal2
``mru.v``                               Routed netlist with scan chains, without supply
                                        pins and fill cells
``mru_power.v``                         The same netlist with ``VDD`` and ``VSS`` on
                                        every cell
``mru_slow_1p08V_125C.lib``             Timing model, slow corner, functional mode
``mru_typ_1p20V_25C.lib``               Timing model, typical corner, functional mode
``mru_fast_1p32V_m40C.lib``             Timing model, fast corner, functional mode
``mru_<corner>.spef``                   Parasitics, one file for each corner
``mru_func.sdc``, ``mru_shift.sdc``     Constraints of each mode as the timer writes them
``reports/timing_<mode>_<corner>.rpt``  Worst setup and hold slack, port slack by
                                        interface, and the worst paths
``reports/ir_drop.rpt``                 Static IR drop of ``VDD`` and ``VSS`` at the
                                        typical corner
======================================  ===================================================

7.3  Use of the views
---------------------

Each timing model was written in a session with only its own corner loaded,
from the functional constraints without their ``set_driving_cell`` line, so
no driver delay is counted into the arcs. Shift mode has no model and is
covered by ``mru_shift.sdc`` and its reports. The 22 register-port inputs that
no register reads (``cfg_addr[1:0]`` and 20 bits of ``cfg_wdata``) have no
arcs in the models.

The models hold the block's clock tree as clock tree paths, so the chip must
time them with propagated clocks. An ideal clock takes the insertion delay
out of every arc. The read-back of the base models in run release-11 gave
the figures below, at a transition of 0.1 ns on the inputs and 10 fF on the
output. The negative setup times mean that data may arrive after the clock
edge at the pin, because the block's own clock tree delays the capture.

=========  ==============================  =======================
Corner     ``clk_px`` to ``res_data[0]``   ``roi_data[0]`` setup
=========  ==============================  =======================
slow       2.213 ns                        -0.669 ns
typical    1.371 ns                        -0.412 ns
fast       0.890 ns                        -0.272 ns
=========  ==============================  =======================

Revision B's models give the same figures within 2 ps (run release-11).

The platform has one set of extraction rules, which are nominal. The
sign-off command scales their capacitance by 1.12 for the slow corner and by
0.88 for the fast corner, and takes the technology LEF's via resistance. The
views do the same since release 2.0: the slow and fast SPEF files are
extracted with copies of the rules scaled so (``flow/scale_rules.py``), the
typical one with the rules as they are. In the timing reports of the views
of run release-11, the worst setup slack at the slow corner is 1.343 ns in
the base (sign-off 1.356 ns) and 0.094 ns in revision B (sign-off 0.028 ns).
Before release 2.0, with the nominal rules at every corner, revision B's
views read 0.667 ns there, 0.5 ns above sign-off, on the guard's long nets.
The worst hold slack of the views at the fast corner is 0.075 ns in both
revisions, into the sort memory's data inputs. The sign-off command reads
0.082 ns on both revisions, from ``u_ctrl.load_start`` into the scan input
of a resolve register, so the views are the tighter of the two on the sort
memory's inputs.

The written SDC files refer the port budgets to one register clock pin of
each clock (``-reference_pin``), chosen at the slow corner, and can be read
without the procedure file that the mode constraints source.

8  125 MHz Grade
================

The 125 MHz grade (sign-off level ``mru125``, top cell ``mru``) is a new
layout of revision B's function that runs ``clk_px`` at 8.0 ns. It has the
die, the SRAM macros' places, the pins, the pin order and the supply pins of
the 100 MHz block, so it takes the same place on the chip and section 2 holds
for it. The routed grade contains the ten SRAM macros and 37,766 placed
standard cells by the sign-off command's count, 1,008 of them spare cells
(run release-11). REVISION at offset 0x20 reads 0x02, so software can tell
the grade from revision B (MRU Interface Specification, section 4.2). The
register map, protocols, resets and test ports are those of revision B.

8.1  Drop-in
------------

Two checks hold the grade to the 100 MHz block. The sign-off command's
frozen check compares the grade's ports, pins, pin order and outline with
the routed DEF of the 100 MHz base of the same build, and all four passed
with no change (sign-off report, run release-11). ``make grade-drop-in``
holds the grade's routed DEF to release 2.0's outline and pins, which
``tests/drop_in/release2_pins.def`` keeps from the routed base of run
release-7, with internal net names left out. It compares pin names,
directions, layers, shapes and places, the supply pins and the die area. It
passed on the routed DEF of run release-11. In run grade-3 it failed, as
it must, on a copy of the reference with the first ``VDD`` pin moved by
2.52 um.

Neither check covers the macros, the abstract's obstructions or the timing
views. In the routed DEF of run release-11 the ten macros have the places
and orientations of the 100 MHz base's routed DEF of the same build, by a
comparison of the two files. The grade's abstract obstructs the whole
outline on Metal1 to TopMetal2 as in section 7.2, but it is a file of its
own and the timing views differ from those of either revision. The chip must
therefore take the grade's LEF, models, parasitics and constraints together
with its GDS, and not mix them with the 100 MHz views.

8.2  Clocks
-----------

The clocks of the grade are listed below. The resets keep the minimum lengths
of section 3, which are counted in ``clk_cfg`` periods.

==========  ==============  ============
Pin         Functional      Scan shift
==========  ==============  ============
clk_px      125 MHz         50 ns
            (8.0 ns)
clk_cfg     40 MHz          50 ns
            (25 ns)
==========  ==============  ============

The mean clock arrival at the registers is given below for each corner, as
the sign-off command reports it on the routed database of run release-11.
The port budgets are timed against it, and the timing views carry the same
tree as clock tree paths.

===================  ==========  ==========
Corner               clk_px      clk_cfg
===================  ==========  ==========
slow, 1.08 V, 125 C  1.578 ns    0.354 ns
typ, 1.20 V, 25 C    1.037 ns    0.229 ns
fast, 1.32 V, -40 C  0.728 ns    0.159 ns
===================  ==========  ==========

The sign-off command takes the slow corner's ``clk_px`` mean as the block's
insertion delay and reads 123 ps of register skew (sign-off report, run
release-11). At the slow corner every ``clk_px`` port register lies within
70 ps of the mean and every ``clk_cfg`` port register within 5 ps, by its
port skew.

The grade copies clock gates as the base does (section 3). Its layout log
of run release-11 lists eight copies: two of the engine's gate, one each of
the loader's and the output unit's gates, and one of each thread's gate.
The clock gate of the east pass-through stage is held with the stage's
registers at the east edge, as in the compact derivative. The routed DEF of
the same run places it at x = 2,080.32 um, where the base places its gate
at x = 117.12 um beside the clock pin.

The clock pin of the sort memory leaves the tree ahead of its 96 capture
registers and arrives about 0.67 ns (667 ps) before their mean arrival at the
slow corner, by the own clock check of run release-11. The lead lets the
memory's read fit the period (MRU Specification, section 12.3). It lies
inside the block and does not show at the pins, but the netlist and
parasitics of the views carry it, and the worst setup path in the views'
reports is the sort memory's read (section 8.5).

8.3  Port timing
----------------

The grade keeps the external delays, drivers and loads of section 5 in
nanoseconds, because the neighbours' delays and wires do not get faster at
125 MHz. Only the maximum delay of the reset inputs is reduced, to 8 ns. The
time that the budgets leave inside the block at 8 ns is derived in the MRU
Specification, section 12.5. It is compared below with the worst slack of
each interface in the timing reports of the grade's views (run release-11),
with setup at the slow corner and hold at the fast corner in functional
mode.

==============================  =======  ===========  ==============  ==============
Interface                       Budget   Left inside  Setup, slow     Hold, fast
==============================  =======  ===========  ==============  ==============
ROI stream in                   4.5 ns   3.2 ns       0.701 ns        0.097 ns
``roi_ready`` out               4.5 ns   3.2 ns       2.061 ns        0.246 ns
``res_ready`` in                4.0 ns   3.7 ns       1.030 ns        0.116 ns
Result stream out               4.0 ns   3.7 ns       2.744 ns        0.130 ns
Pass-through in                 5.5 ns   2.2 ns       1.237 ns        0.104 ns
Pass-through out                5.0 ns   2.7 ns       1.786 ns        0.091 ns
Register port in                12 ns    12.7 ns      10.641 ns       0.134 ns
Register port and irq out       12 ns    12.7 ns      11.637 ns       0.129 ns
Reset inputs (max delay)        8 ns     8 ns         7.352 ns        none
==============================  =======  ===========  ==============  ==============

In shift mode the worst port setup slack, the reset inputs aside, is
27.030 ns at the slow corner and the worst port hold slack 0.091 ns at the
fast corner (timing reports of the views, run release-11).

The sign-off command's timing, which covers both modes, passed with a worst
slack of 0.085 ns in setup and 0.056 ns in hold (sign-off report, run
release-11). That hold path runs at the fast corner from ``roi_data[12]``
into the loader's ``pixel_mask[4]`` register, where the views' reports give
0.097 ns for the ROI stream inputs. The two timings refer the ``clk_px``
budgets to different register clock pins, and the difference was not traced
further.

8.4  Power and IR drop
----------------------

The power of the reference workload at 8 ns is given below. The sign-off
command computed it in run release-11 at the typical corner in functional
mode, from the activity of the grade's testbench run. That run has no cell
delays, so glitch power is left out. The total is within the grade's limit
of 32.5 mW.

=====================  ==========
Group                  Power
=====================  ==========
Clock tree             4.44 mW
Registers              8.80 mW
Combinational logic    3.16 mW
SRAM macros            9.63 mW
Total                  26.03 mW
=====================  ==========

Of the total, 20.10 mW is internal power, 5.92 mW switching power and
0.01 mW leakage. The run takes 265.9 us and 6.92 uJ (sign-off report, run
release-11).

The static IR drop is given below against the limit of 3% per rail and the
block's share of section 6.1. The sign-off command measured it in run
release-11 with the workload's activity and each TopMetal2 strap fed at both
ends (56 points on ``VDD``, 58 on ``VSS``).

=====  ========  ============  ===============
Rail   Drop      Of 1.2 V      Of block share
=====  ========  ============  ===============
VDD    1.06 mV   0.089%        5%
VSS    1.07 mV   0.089%        5%
=====  ========  ============  ===============

The IR-drop report of the views, with the default activity of section 6.1,
gives 73.7 mW and a worst drop of 6.06 mV on ``VDD`` and 6.18 mV on
``VSS``, 29% of the block share (run release-11).

8.5  Hand-off views
-------------------

The grade's views are built and read back by the targets below. The folder
holds the files of section 7.2 under the same names, with the constraints of
the grade's modes at 8.0 ns and 50 ns, and section 7.3 applies to them.

==========  ===============================================================
Item        Grade
==========  ===============================================================
Database    ``build/grade125/flow/orfs/results/ihp-sg13g2/mru/base/``
            ``6_final.odb``
Build       ``make grade-views``
Read-back   ``make grade-views-check``
Folder      ``build/views/grade125``
==========  ===============================================================

The views were built from the routed database of run release-11 and read
back. The read-back logs of the grade's models give the figures below, taken
as in section 7.3. They differ from those of the 100 MHz block, so the chip
must time the grade with its own models.

=========  ==============================  =======================
Corner     ``clk_px`` to ``res_data[0]``   ``roi_data[0]`` setup
=========  ==============================  =======================
slow       2.113 ns                        -0.567 ns
typical    1.329 ns                        -0.393 ns
fast       0.878 ns                        -0.284 ns
=========  ==============================  =======================

In the timing reports of the views, the worst setup slack at the slow corner
is 0.054 ns on the sort memory's read (sign-off 0.085 ns), and the worst hold
slack at the fast corner is 0.078 ns into a data input of the sort memory
(run release-11).

9  Compact Derivative
=====================

The compact derivative (sign-off level ``mru_compact``, top cell ``mru``)
is a new layout of the 125 MHz grade's function at 100 MHz in a die of
1,966.08 x 1,209.60 um (2,378,170 um2), three quarters of the 100 MHz
block's, for a smaller slot. Its ports, register map, protocols, resets,
test ports and port budgets are those of revision B, and REVISION at offset
0x20 reads 0x03 (MRU Interface Specification, section 4.2). The routed
derivative contains the ten SRAM macros and 37,300 placed standard cells by
the sign-off command's count, 936 of them spare cells (run release-11). Its
layout settings are those of release 4.0, and it was placed and routed
again for release 4.1. It does not take the 100 MHz block's
place on the chip: its outline, pins and views are its own.

9.1  Outline and pins
---------------------

The core lies 15.36 um inside the die east and west and 15.12 um north and
south, as in the 100 MHz block. The node banks stand in rows along the north
and south edges, and the IO column at the west end is 148.80 um wide. The
signal pins are listed below by interface, in order along each edge, as in
section 2.1. The table is generated from the routed DEF by
``scripts/pin_table.py`` (``make compact-pin-table``), and
``make compact-pin-table-check`` compares it with the pins of a DEF.

.. include:: pins_compact.inc

The pin order is the 100 MHz block's. The north pins stand at 1.44 um,
every third Metal2 track, in the IO column, because at 2.4 um they would not
fit beside the bank row (MRU Specification, section 13.4). The pass-through
pins are centred on the die's mid-height, y = 604.80 um, with each east pin
level with the west pin of the same bit, and ``clk_px`` takes the west slot
between ``pt_in_data[59]`` and ``pt_in_data[60]``. The supply pins are
TopMetal2 straps from x = 15.36 um to 1,950.72 um at the 100 MHz block's
pitch of 50.4 um, and the chip grid must join every strap at both ends.

9.2  Clocks
-----------

The clocks, periods and reset lengths are those of section 3. The mean clock
arrival at the registers is given below for each corner, as the sign-off
command reports it on the routed database of run release-11.

===================  ==========  ==========
Corner               clk_px      clk_cfg
===================  ==========  ==========
slow, 1.08 V, 125 C  1.597 ns    0.339 ns
typ, 1.20 V, 25 C    1.045 ns    0.215 ns
fast, 1.32 V, -40 C  0.726 ns    0.147 ns
===================  ==========  ==========

The sign-off command reads 131 ps of register skew, its largest spread over
the three corners, and every ``clk_px`` port register lies within 65 ps of
the mean at the slow corner by its port skew. The SRAM clock pins lie within
49 ps of their capture registers at every corner (own clock check). The
derivative has no clock gate copies (section 3).

9.3  Port timing
----------------

The derivative keeps the external delays, drivers and loads of section 5.
The worst slack of each interface in the timing reports of its views is
given below, with setup at the slow corner and hold at the fast corner in
functional mode (run release-11).

==============================  =======  ==============  ==============
Interface                       Budget   Setup, slow     Hold, fast
==============================  =======  ==============  ==============
ROI stream in                   4.5 ns   2.425 ns        0.130 ns
``roi_ready`` out               4.5 ns   3.286 ns        0.434 ns
``res_ready`` in                4.0 ns   3.298 ns        0.113 ns
Result stream out               4.0 ns   4.919 ns        0.123 ns
Pass-through in                 5.5 ns   3.185 ns        0.095 ns
Pass-through out                5.0 ns   3.740 ns        0.107 ns
Register port in                12 ns    10.489 ns       0.138 ns
Register port and irq out       12 ns    11.544 ns       0.127 ns
Reset inputs (max delay)        10 ns    9.083 ns        none
==============================  =======  ==============  ==============

In shift mode the worst port setup slack, the reset inputs aside, is
26.925 ns at the slow corner and the worst port hold slack 0.095 ns at the
fast corner. The sign-off command's timing, which covers both modes,
passed with a worst slack of 1.311 ns in setup and 0.041 ns in hold.

9.4  Power and IR drop
----------------------

The power of the reference workload is given below. The sign-off command
computed it in run release-11 at the typical corner in functional mode, from
the activity of the derivative's testbench run without cell delays, so
glitch power is left out. The groups are those of
``scripts/power_breakdown.py`` on the command's per-instance table. The
total is within the limit of 26.0 mW.

=====================  ==========
Group                  Power
=====================  ==========
Clock tree buffers     2.834 mW
Clock gates            0.051 mW
Registers              7.083 mW
Combinational logic    2.469 mW
SRAM macros            7.708 mW
Total                  20.146 mW
=====================  ==========

The sign-off command measured the static IR drop with the workload's
activity and each TopMetal2 strap fed at both ends. The worst rail drops
1.22 mV (0.102%), 6% of the block's share of section 6.1. The IR-drop
report of the views, with the default activity of section 6.1, gives
54.0 mW and a worst drop of 4.17 mV on ``VDD`` and 4.98 mV on ``VSS``, 23%
of the block share (run release-11).

9.5  Hand-off views
-------------------

The derivative's views are built and read back by the targets below. The
folder holds the files of section 7.2 under the same names, with the
100 MHz constraints, and section 7.3 applies to them.

==========  ===============================================================
Item        Compact derivative
==========  ===============================================================
Database    ``build/compact/flow/orfs/results/ihp-sg13g2/mru/base/``
            ``6_final.odb``
Build       ``make compact-views``
Read-back   ``make compact-views-check``
Folder      ``build/views/compact``
==========  ===============================================================

The read-back logs of the derivative's models give the figures below, taken
as in section 7.3.

=========  ==============================  =======================
Corner     ``clk_px`` to ``res_data[0]``   ``roi_data[0]`` setup
=========  ==============================  =======================
slow       2.009 ns                        -0.174 ns
typical    1.266 ns                        -0.134 ns
fast       0.841 ns                        -0.114 ns
=========  ==============================  =======================

In the timing reports of the views the worst setup slack at the slow corner
is 1.323 ns, and the worst hold slack at the fast corner 0.066 ns (run
release-11).
