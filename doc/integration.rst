..
   ==========================================================================
   integration.rst    Integration notes of the MRU block
   ==========================================================================

=====================
MRU Integration Notes
=====================

1  Block
========

The MRU is a hard block of one flat level (``mru``) in IHP SG13G2, with a die
of 2,176.32 x 1,459.08 um that was fixed at RTL freeze. It contains ten SRAM
macros and 38,254 placed standard cells, by the sign-off command's count on
the routed database of run release-9. They include 736 spare cells and the
255 tie cells of their inputs, as the spare placement of the same run
reports them. It is closed at 100 MHz at the slow corner.
The ISP's 137-bit write bus to the frame-buffer controller crosses the block
from west to east through two register stages. Signals use Metal1 to Metal5,
and TopMetal1 and TopMetal2 carry the block's power grid, so the chip routes
no signals over the block. Ports and protocols are specified in the MRU
Interface Specification. Release 3.1 differs from release 2.0 only in the
``clk_px`` tree, where 18 buffers and inverters were resized after detailed
routing to narrow the register skew. Its placement, pins, macros and power
grid are those of release 2.0.

Two revisions are delivered. Revision B adds a starvation guard to the bank
arbiters as a metal-only change on the base's spare cells. It adds, moves,
removes and resizes no cell and shares every base layer with the base
revision, so the macros, pins, power grid and supply straps below hold for
both. Its clock tree differs only in the eight spare flops of its loss
counts, which join existing register leaves. The sign-off command's frozen
check of revision B, which includes ``base_layers`` along with the ports,
pins, pin order, outline and clock tree (the spare flops excepted), passed
(run release-9). Revision B also adds the read-only
REVISION register at offset 0x20, which reads 1 on revision B and 0 on the
base, so software can tell which revision it runs on (MRU Interface
Specification, section 4.2).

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
reset may also be asserted alone. The reasons for the minimum lengths and the
effect of a reset of one domain alone are given in the MRU Specification,
section 6.4. In scan shift both clocks run at 50 ns, and with ``test_mode`` at
1 the resets act directly from their pins.

The mean clock arrival at the registers, which the chip uses to balance the
neighbours against the block, is given below for each corner and revision.
It is the mean arrival that the sign-off command reports for each clock,
against which it also measures the port skew, on the routed databases of
run release-9. The timing views carry the same tree as clock tree paths.

===================  ==========  ==========  ============  ============
Corner               clk_px,     clk_cfg,    clk_px,       clk_cfg,
                     base        base        revision B    revision B
===================  ==========  ==========  ============  ============
slow, 1.08 V, 125 C  1.556 ns    0.339 ns    1.556 ns      0.339 ns
typ, 1.20 V, 25 C    1.012 ns    0.216 ns    1.012 ns      0.216 ns
fast, 1.32 V, -40 C  0.706 ns    0.147 ns    0.706 ns      0.147 ns
===================  ==========  ==========  ============  ============

At the slow corner every ``clk_px`` port register lies within 86 ps of that
mean on the base and within 85 ps on revision B, by the sign-off command's
port skew (run release-9). The mean ``clk_px`` arrival of revision B is
0.6 ps later than that of the base at the slow corner and less than 0.4 ps
later at the others, and its ``clk_cfg`` arrival differs by less than 1 ps
(run release-9).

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
timing reports of the base revision's views (run release-9), with setup at the
slow corner and hold at the fast corner in functional mode.

==============================  =======  ===========  ==============  ==============
Interface                       Budget   Left inside  Setup, slow     Hold, fast
==============================  =======  ===========  ==============  ==============
ROI stream in                   4.5 ns   5.2 ns       2.727 ns        0.105 ns
``roi_ready`` out               4.5 ns   5.2 ns       3.869 ns        0.272 ns
``res_ready`` in                4.0 ns   5.7 ns       2.825 ns        0.152 ns
Result stream out               4.0 ns   5.7 ns       4.837 ns        0.150 ns
Pass-through in                 5.5 ns   4.2 ns       3.165 ns        0.108 ns
Pass-through out                5.0 ns   4.7 ns       3.737 ns        0.115 ns
Register port in                12 ns    12.7 ns      10.036 ns       0.127 ns
Register port and irq out       12 ns    12.7 ns      11.479 ns       0.134 ns
Reset inputs (max delay)        10 ns    10 ns        8.904 ns        none
==============================  =======  ===========  ==============  ==============

In shift mode the worst port setup slack of the base, the reset inputs
aside, is 26.825 ns at the slow corner and the worst port hold slack
0.105 ns at the fast corner (run release-9).

Revision B has the same budgets. Its port slack is given below, from the
timing reports of its views (run release-9), read as for the base.

==============================  ==============  ==============
Interface                       Setup, slow     Hold, fast
==============================  ==============  ==============
ROI stream in                   2.725 ns        0.105 ns
``roi_ready`` out               3.851 ns        0.276 ns
``res_ready`` in                2.824 ns        0.152 ns
Result stream out               4.753 ns        0.154 ns
Pass-through in                 3.164 ns        0.108 ns
Pass-through out                3.737 ns        0.120 ns
Register port in                9.905 ns        0.127 ns
Register port and irq out       11.479 ns       0.134 ns
Reset inputs (maximum delay)    8.904 ns        --
==============================  ==============  ==============

In shift mode the worst port setup slack of revision B, the reset inputs
aside, is 26.824 ns at the slow corner and the worst port hold slack
0.105 ns at the fast corner (run release-9). The sign-off command's timing
of revision B, which covers both modes, passed (run release-9).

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
command measured it on both revisions in run release-9 at the typical corner,
with the activity of the reference workload and each TopMetal2 strap fed at
both ends.

=====  ============  =================  =================  ===============
Rail   Block share   Base               Revision B         Share taken
=====  ============  =================  =================  ===============
VDD    21.6 mV       0.828 mV (0.07%)   0.829 mV (0.07%)   4%
VSS    21.6 mV       0.919 mV (0.08%)   0.923 mV (0.08%)   4%
=====  ============  =================  =================  ===============

The IR-drop report of the views feeds the straps at the same points but
takes the default activity of 0.1 transitions per clock period on every
input. On the base it gives 66.6 mW, 3.2 times the workload's power, and a
worst drop of 5.05 mV on ``VDD`` and 5.00 mV on ``VSS``, 23% of the block
share (run release-9). Run views-1 gave 78.1 mW and 4.96 mV on an earlier
database. On revision B the report gives 67.0 mW and a worst drop of
5.12 mV on ``VDD`` and 5.06 mV on ``VSS``, 24% of the block share (run
release-9).

6.2  Workload power
-------------------

The power of the reference workload run is given below for both revisions.
On the base the run takes 332.2 us at 10 ns and holds one job on a 64 x 64
ROI of 32,853 cycles. On revision B it takes 332.1 us, with a job of 32,839
cycles. The sign-off command computed the power in run release-9 at the
typical corner in functional mode, from the activity of each revision's
testbench run. That run has no cell delays, so glitch power is left out.

=====================  ==========  ============
Group                  Base        Revision B
=====================  ==========  ============
Clock tree             3.42 mW     3.42 mW
Registers              7.07 mW     7.08 mW
Combinational logic    2.61 mW     2.62 mW
SRAM macros            7.71 mW     7.71 mW
Total                  20.80 mW    20.84 mW
=====================  ==========  ============

Of each total, 0.01 mW is leakage. The whole run takes 6.91 uJ on the base
and 6.92 uJ on revision B (run release-9).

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
release 3.1 were built and read back in run release-9 for both revisions,
from the routed base database and from revision B's ECO database of the same
build.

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
out of every arc. The read-back of release 3.1's base models in run
release-9 gave the figures below, at a transition of 0.1 ns on the inputs
and 10 fF on the output. The negative setup times mean that data may arrive
after the clock edge at the pin, because the block's own clock tree delays
the capture.

=========  ==============================  =======================
Corner     ``clk_px`` to ``res_data[0]``   ``roi_data[0]`` setup
=========  ==============================  =======================
slow       2.159 ns                        -0.644 ns
typical    1.350 ns                        -0.405 ns
fast       0.893 ns                        -0.285 ns
=========  ==============================  =======================

Revision B's models give the same figures within 1 ps (run release-9).

The platform has one set of extraction rules, which are nominal. The
sign-off command scales their capacitance by 1.12 for the slow corner and
by 0.88 for the fast corner, and takes the technology LEF's via resistance.
The views do the same since release 2.0: the slow and fast SPEF files are
extracted with copies of the rules scaled so (``flow/scale_rules.py``), the
typical one with the rules as they are. In the timing reports of the views
of run release-9, the worst setup slack at the slow corner is 1.280 ns in
the base (sign-off 1.299 ns) and 0.181 ns in revision B (sign-off
0.135 ns). Before release 2.0, with the nominal rules at every corner,
revision B's views read 0.667 ns there, 0.5 ns above sign-off, on the
guard's long nets. The worst hold slack of the views at the fast corner is
0.069 ns in the base and 0.072 ns in revision B, into the node banks' data
inputs. The sign-off command's 0.041 ns on both revisions is a path into
the pass-through's output stage that the views' functional report does not
list.

The written SDC files refer the port budgets to one register clock pin of
each clock (``-reference_pin``), chosen at the slow corner, and can be read
without the procedure file that the mode constraints source.

8  125 MHz Grade
================

The 125 MHz grade (sign-off level ``mru125``, top cell ``mru``) is a new
layout of revision B's function that runs ``clk_px`` at 8.0 ns. It has the
die, the SRAM macros' places, the pins, the pin order and the supply pins of
the 100 MHz block, so it takes the same place on the chip and section 2 holds
for it. The routed grade contains the ten SRAM macros and 37,686 placed
standard cells by the sign-off command's count, 724 of them spare cells
(run grade-3). REVISION at offset 0x20 reads 0x02, so software can tell the
grade from revision B (MRU Interface Specification, section 4.2). The
register map, protocols, resets and test ports are those of revision B.

8.1  Drop-in
------------

Two checks hold the grade to the 100 MHz block. The sign-off command's
frozen check compares the grade's ports, pins, pin order and outline with the
routed DEF of the 100 MHz base of the same build, and all four passed with no
change (sign-off report, run grade-3). ``make grade-drop-in`` holds the
grade's routed DEF to release 2.0's outline and pins, which
``tests/drop_in/release2_pins.def`` keeps from the routed base of run
release-7, with internal net names left out. It compares pin names,
directions, layers, shapes and places, the supply pins and the die area. It
passed in run grade-3 and failed, as it must, on a copy of the reference with
the first ``VDD`` pin moved by 2.52 um.

Neither check covers the macros, the abstract's obstructions or the timing
views. In the routed DEF of run grade-3 the ten macros have the places and
orientations of the 100 MHz base's routed DEF of the same build, by a
comparison of the two files. The grade's abstract obstructs the whole outline
on Metal1 to TopMetal2 as in section 7.2, but it is a file of its own and
the timing views differ from those of either revision. The chip must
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
the sign-off command reports it on the routed database of run grade-3. The
port budgets are timed against it, and the timing views carry the same tree
as clock tree paths.

===================  ==========  ==========
Corner               clk_px      clk_cfg
===================  ==========  ==========
slow, 1.08 V, 125 C  1.463 ns    0.384 ns
typ, 1.20 V, 25 C    0.968 ns    0.247 ns
fast, 1.32 V, -40 C  0.684 ns    0.168 ns
===================  ==========  ==========

The sign-off command takes the slow corner's ``clk_px`` mean as the block's
insertion delay and reads 122 ps of register skew (sign-off report, run
grade-3). At the slow corner every ``clk_px`` port register lies within 56 ps
of the mean and every ``clk_cfg`` port register within 6 ps, by its port
skew.

The clock pin of the sort memory leaves the tree ahead of its 96 capture
registers and arrives about 0.75 ns (748 ps) before their mean arrival at the
slow corner, by the own clock check of run grade-3. The lead lets the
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
each interface in the timing reports of the grade's views (run grade-3), with
setup at the slow corner and hold at the fast corner in functional mode.

==============================  =======  ===========  ==============  ==============
Interface                       Budget   Left inside  Setup, slow     Hold, fast
==============================  =======  ===========  ==============  ==============
ROI stream in                   4.5 ns   3.2 ns       0.874 ns        0.143 ns
``roi_ready`` out               4.5 ns   3.2 ns       1.843 ns        0.320 ns
``res_ready`` in                4.0 ns   3.7 ns       1.280 ns        0.161 ns
Result stream out               4.0 ns   3.7 ns       2.743 ns        0.158 ns
Pass-through in                 5.5 ns   2.2 ns       1.205 ns        0.114 ns
Pass-through out                5.0 ns   2.7 ns       1.735 ns        0.136 ns
Register port in                12 ns    12.7 ns      9.856 ns        0.129 ns
Register port and irq out       12 ns    12.7 ns      11.354 ns       0.131 ns
Reset inputs (max delay)        8 ns     8 ns         7.113 ns        none
==============================  =======  ===========  ==============  ==============

In shift mode the worst port setup slack, the reset inputs aside, is
26.856 ns at the slow corner and the worst port hold slack 0.114 ns at the
fast corner (timing reports of the views, run grade-3).

The sign-off command's timing, which covers both modes, passed with a worst
slack of 0.161 ns in setup and 0.058 ns in hold (sign-off report, run
grade-3). That hold path runs at the fast corner from ``scan_in[6]`` into the
scan input of a node-bank register, where the views' reports give 0.218 ns
for the scan inputs. The two timings refer the ``clk_px`` budgets to
different register clock pins, and the difference was not traced further.

8.4  Power and IR drop
----------------------

The power of the reference workload at 8 ns is given below. The sign-off
command computed it in run grade-3 at the typical corner in functional mode,
from the activity of the grade's testbench run. That run has no cell delays,
so glitch power is left out. The total is within the grade's limit of
32.5 mW.

=====================  ==========
Group                  Power
=====================  ==========
Clock tree             3.91 mW
Registers              8.80 mW
Combinational logic    3.18 mW
SRAM macros            9.63 mW
Total                  25.52 mW
=====================  ==========

Of the total, 19.66 mW is internal power, 5.85 mW switching power and
0.01 mW leakage. The run takes 265.9 us and 6.78 uJ (sign-off report, run
grade-3).

The static IR drop is given below against the limit of 3% per rail and the
block's share of section 6.1. The sign-off command measured it in run grade-3
with the workload's activity and each TopMetal2 strap fed at both ends
(56 points on ``VDD``, 58 on ``VSS``).

=====  ========  ============  ===============
Rail   Drop      Of 1.2 V      Of block share
=====  ========  ============  ===============
VDD    1.18 mV   0.098%        5%
VSS    1.19 mV   0.099%        6%
=====  ========  ============  ===============

The IR-drop report of the views, with the default activity of section 6.1,
gives 68.0 mW and a worst drop of 6.04 mV on ``VDD`` and 5.98 mV on
``VSS``, 28% of the block share (run grade-3).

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

The views were built from the routed database of run grade-3 and read back.
The read-back logs of the grade's models give the figures below, taken as in
section 7.3. They differ from those of the 100 MHz block, so the chip must
time the grade with its own models.

=========  ==============================  =======================
Corner     ``clk_px`` to ``res_data[0]``   ``roi_data[0]`` setup
=========  ==============================  =======================
slow       2.069 ns                        -0.032 ns
typical    1.303 ns                        -0.093 ns
fast       0.867 ns                        -0.113 ns
=========  ==============================  =======================

In the timing reports of the views, the worst setup slack at the slow corner
is 0.133 ns on the sort memory's read (sign-off 0.161 ns), and the worst hold
slack at the fast corner is 0.088 ns into a mask input of a node bank's
macro (run grade-3).

9  Compact Derivative
=====================

The compact derivative (sign-off level ``mru_compact``, top cell ``mru``)
is a new layout of the 125 MHz grade's function at 100 MHz in a die of
1,966.08 x 1,209.60 um (2,378,170 um2), three quarters of the 100 MHz
block's, for a smaller slot. Its ports, register map, protocols, resets,
test ports and port budgets are those of revision B, and REVISION at offset
0x20 reads 0x03 (MRU Interface Specification, section 4.2). The routed
derivative contains the ten SRAM macros and 36,402 placed standard cells by
the sign-off command's count, 676 of them spare cells (run compact-4). It
does not take the 100 MHz block's place on the chip: its outline, pins and
views are its own.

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
command reports it on the routed database of run compact-4.

===================  ==========  ==========
Corner               clk_px      clk_cfg
===================  ==========  ==========
slow, 1.08 V, 125 C  1.511 ns    0.374 ns
typ, 1.20 V, 25 C    0.983 ns    0.243 ns
fast, 1.32 V, -40 C  0.680 ns    0.165 ns
===================  ==========  ==========

The sign-off command reads 132 ps of register skew, its largest spread over
the three corners, and every ``clk_px`` port register lies within 58 ps of
the mean at the slow corner by its port skew. The SRAM clock pins lie within
35 ps of their capture registers at every corner (own clock check).

9.3  Port timing
----------------

The derivative keeps the external delays, drivers and loads of section 5.
The worst slack of each interface in the timing reports of its views is
given below, with setup at the slow corner and hold at the fast corner in
functional mode (run compact-4).

==============================  =======  ==============  ==============
Interface                       Budget   Setup, slow     Hold, fast
==============================  =======  ==============  ==============
ROI stream in                   4.5 ns   2.529 ns        0.114 ns
``roi_ready`` out               4.5 ns   3.692 ns        0.341 ns
``res_ready`` in                4.0 ns   3.452 ns        0.129 ns
Result stream out               4.0 ns   4.951 ns        0.117 ns
Pass-through in                 5.5 ns   2.957 ns        0.142 ns
Pass-through out                5.0 ns   3.780 ns        0.098 ns
Register port in                12 ns    9.741 ns        0.124 ns
Register port and irq out       12 ns    11.506 ns       0.118 ns
Reset inputs (max delay)        10 ns    9.442 ns        none
==============================  =======  ==============  ==============

In shift mode the worst port setup slack, the reset inputs aside, is
26.741 ns at the slow corner and the worst port hold slack 0.098 ns at the
fast corner. The sign-off command's timing, which covers both modes,
passed with a worst slack of 1.278 ns in setup and 0.072 ns in hold.

9.4  Power and IR drop
----------------------

The power of the reference workload is given below. The sign-off command
computed it in run compact-4 at the typical corner in functional mode, from
the activity of the derivative's testbench run without cell delays, so
glitch power is left out. The groups are those of
``scripts/power_breakdown.py`` on the command's per-instance table. The
total is within the limit of 26.0 mW.

=====================  ==========
Group                  Power
=====================  ==========
Clock tree buffers     3.060 mW
Clock gates            0.049 mW
Registers              7.102 mW
Combinational logic    2.484 mW
SRAM macros            7.708 mW
Total                  20.404 mW
=====================  ==========

The sign-off command measured the static IR drop with the workload's
activity and each TopMetal2 strap fed at both ends. The worst rail drops
0.997 mV (0.083%), 5% of the block's share of section 6.1. The IR-drop
report of the views, with the default activity of section 6.1, gives
39.6 mW and a worst drop of 4.24 mV on ``VDD`` and 3.57 mV on ``VSS``, 20%
of the block share (run compact-4).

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
slow       1.931 ns                        -0.496 ns
typical    1.219 ns                        -0.324 ns
fast       0.811 ns                        -0.236 ns
=========  ==============================  =======================

In the timing reports of the views the worst setup slack at the slow corner
is 1.165 ns, and the worst hold slack at the fast corner 0.073 ns (run
compact-4).
