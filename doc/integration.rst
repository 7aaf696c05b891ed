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
macros and 36,240 placed standard cells in the routed database of run
release-1, and
it is closed at 100 MHz at the slow corner. The ISP's 137-bit write bus to the
frame-buffer controller crosses the block from west to east through two
register stages. Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2
carry the block's power grid, so the chip routes no signals over the block.
Ports and protocols are specified in the MRU Interface Specification.

Two revisions are delivered. Revision B adds a starvation guard to the bank
arbiters and keeps the macros, pins, clock tree and power grid of the base
revision, so the pins and supply straps below hold for both. On the revision
B database of run release-4, revision B's own checks found the macros, supply
shapes and clock tree unchanged, and the sign-off command's frozen check
found the ports, pins and pin order unchanged.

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
neighbours against the block, is given below for each corner. It was read
on the database of run release-1 with the flow's extraction, as the mean
late arrival at every register clock pin. The timing views carry the same
tree as clock tree paths.

===================  ==============  ==============
Corner               clk_px          clk_cfg
===================  ==============  ==============
slow, 1.08 V, 125 C  1.545 ns        0.362 ns
typ, 1.20 V, 25 C    0.992 ns        0.229 ns
fast, 1.32 V, -40 C  0.669 ns        0.153 ns
===================  ==============  ==============

The ``clk_px`` port registers lie within 52 ps of each other at the slow
corner by the sign-off command's port skew (run release-1). On revision B
the sign-off command's mean ``clk_px`` arrival is 3 ps later than on the base
at the slow corner and 1 ps later at the others, and ``clk_cfg`` and the port
skew are unchanged (run release-4).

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
timing reports of the views (run views-1), with setup at the slow corner and
hold at the fast corner in functional mode.

==============================  =======  ===========  ==============  ==============
Interface                       Budget   Left inside  Setup, slow     Hold, fast
==============================  =======  ===========  ==============  ==============
ROI stream in                   4.5 ns   5.2 ns       2.553 ns        0.102 ns
``roi_ready`` out               4.5 ns   5.2 ns       3.766 ns        0.353 ns
``res_ready`` in                4.0 ns   5.7 ns       3.170 ns        0.151 ns
Result stream out               4.0 ns   5.7 ns       4.714 ns        0.130 ns
Pass-through in                 5.5 ns   4.2 ns       3.207 ns        0.074 ns
Pass-through out                5.0 ns   4.7 ns       3.093 ns        0.107 ns
Register port in                12 ns    12.7 ns      10.039 ns       0.128 ns
Register port and irq out       12 ns    12.7 ns      11.789 ns       0.126 ns
Reset inputs (max delay)        10 ns    10 ns        8.763 ns        none
==============================  =======  ===========  ==============  ==============

In shift mode the worst port setup slack is 27.04 ns at the slow corner and
the worst port hold slack 0.074 ns at the fast corner (run views-1).

Revision B has the same budgets. Its port slack is given below, read by
OpenROAD on the revision B database of run release-4 with the flow's
extraction (``scripts/path_groups.tcl``).

==============================  ==============  ==============
Interface                       Setup, slow     Hold, fast
==============================  ==============  ==============
ROI stream in                   2.506 ns        0.103 ns
``roi_ready`` out               3.707 ns        0.459 ns
``res_ready`` in                3.192 ns        0.136 ns
Result stream out               4.835 ns        0.195 ns
Pass-through in                 3.071 ns        0.106 ns
Pass-through out                3.919 ns        0.171 ns
Register port in                9.900 ns        0.133 ns
Register port and irq out       11.594 ns       0.141 ns
==============================  ==============  ==============

The reset inputs' maximum delays and the shift-mode port slack of revision B
were not read separately. The sign-off command's timing of revision B, which
covers both modes, passed (run release-4).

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
command measured it on run release-1 at the typical corner, with the activity
of the reference workload and each TopMetal2 strap fed at both ends.

=====  ============  =====================  ===============
Rail   Block share   Measured (release-1)   Share taken
=====  ============  =====================  ===============
VDD    21.6 mV       1.42 mV (0.12%)        7%
VSS    21.6 mV       1.40 mV (0.12%)        6%
=====  ============  =====================  ===============

The IR-drop report of the views feeds the straps at the same points but
takes the default activity of 0.1 transitions per clock period on every
input. On the released base it gives 63.8 mW, 1.9 times the workload's
power, and a worst drop of 4.34 mV on ``VDD`` and 4.44 mV on ``VSS``, 21% of
the block share (run release-4; run views-1 gave 78.1 mW and 4.96 mV on an
earlier database). With the workload's activity the sign-off command
measured a worst drop of 1.41 mV (0.117%) on revision B (run release-4), 7%
of the block share. The views' report of revision B gives 62.4 mW and a
worst drop of 4.13 mV on ``VDD`` and 4.15 mV on ``VSS`` with the default
activity (run release-4).

6.2  Workload power
-------------------

The power of the reference workload run is given below. The run takes
332.2 us at 10 ns and holds one job on a 64 x 64 ROI of 32,853 cycles. The
sign-off command computed the power on run release-1 at the typical corner in
functional mode, from the activity of the testbench run. That run has no cell
delays, so glitch power is left out.

=====================  ==========
Group                  Power
=====================  ==========
Clock tree             7.08 mW
Registers              16.08 mW
Combinational logic    2.61 mW
SRAM macros            7.71 mW
Total                  33.48 mW
=====================  ==========

Of the total, 0.01 mW is leakage. The whole run takes 11.12 uJ. Revision B
takes 33.53 mW on its own workload run of 32,839 cycles (run release-4).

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
exist, and ``make views-eco-check`` reads that folder back. The base views
were built and read back on the database of run route-3, which is equal to
that of run release-1. In run release-4 both revisions' views were built and
read back, from the base database and from revision B's ECO database.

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
out of every arc. The read-back of run release-4 gave the figures below, at a
transition of 0.1 ns on the inputs and 10 fF on the output. The negative
setup times mean that data may arrive after the clock edge at the pin,
because the block's own clock tree delays the capture.

=========  ==============================  =======================
Corner     ``clk_px`` to ``res_data[0]``   ``roi_data[0]`` setup
=========  ==============================  =======================
slow       2.048 ns                        -0.491 ns
typical    1.315 ns                        -0.340 ns
fast       0.886 ns                        -0.258 ns
=========  ==============================  =======================

With an ideal clock the slow model of run views-1 gave 0.49 ns from ``clk_px`` to
``res_data[0]``. Revision B's models (run release-4) differ from these
figures by 2 ps or less.

The platform has one set of extraction rules, which are nominal, so the three
SPEF files are extracted with them and are equal. The sign-off command
scales their capacitance by 1.12 for the slow corner and by 0.88 for the
fast corner. The views' worst setup slack at the slow corner (1.343 ns) and
worst hold slack at the fast corner (0.074 ns) are 16 ps and 20 ps above the
sign-off figures, as the nominal capacitance leads one to expect.

The written SDC files refer the port budgets to one register clock pin of
each clock (``-reference_pin``), chosen at the slow corner, and can be read
without the procedure file that the mode constraints source.
