..
   ==========================================================================
   integration.rst    Integration notes of the MRU block
   ==========================================================================

=====================
MRU Integration Notes
=====================

1  Block
========

The MRU is a hard block of one flat level (``mru``), with a core of about
2,176.32 x 1,459.08 um (fixed at RTL freeze) in IHP SG13G2. It contains ten
SRAM macros and about 30,000 standard cells (est.), and it is closed at
100 MHz at the slow corner. The ISP's 137-bit write bus to the frame-buffer
controller crosses the block from west to east through two register stages.
Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the block's
power grid, so the chip routes no signals over the block. Ports and protocols
are specified in the MRU Interface Specification.

2  Pins
=======

2.1  Pins by edge
-----------------

The pins of each edge are listed in order below. Within a bus the bit index
rises in the order given. The north and south pins sit in the west column of
the block, about 223 um wide, because the macro rows take the rest of those
edges. Exact positions are in the LEF view.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Edge
     - Order
     - Pins
   * - West
     - south to north
     - ``clk_px``, ``pt_in_valid``, ``pt_in_tag[0]`` to ``pt_in_tag[7]``,
       ``pt_in_data[0]`` to ``pt_in_data[127]``
   * - East
     - south to north
     - ``pt_out_valid``, ``pt_out_tag[0]`` to ``pt_out_tag[7]``,
       ``pt_out_data[0]`` to ``pt_out_data[127]``
   * - North
     - west to east
     - ``rst_px_n``, ``rst_cfg_n``, ``clk_cfg``, ``cfg_req``, ``cfg_we``,
       ``cfg_addr[0]`` to ``cfg_addr[7]``, ``cfg_wdata[0]`` to
       ``cfg_wdata[31]``, ``cfg_ack``, ``cfg_rdata[0]`` to ``cfg_rdata[31]``,
       ``roi_valid``, ``roi_ready``, ``roi_data[0]`` to ``roi_data[15]``
   * - South
     - west to east
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[7]``,
       ``irq_done``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``

2.2  Pass-through alignment
---------------------------

The pass-through pins are centred on the block's mid-height, at a pitch of
1.68 um on Metal3, and each east pin sits at the same height as the west pin
of the same bit. The ISP on the west and the frame-buffer controller on the
east therefore see the same bit order, and the bus runs straight through.
``clk_px`` is the first pin south of the group.

2.3  Pin layers
---------------

West and east pins are on Metal3, and north and south pins on Metal2.
Supply pins are described in section 5.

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

The insertion delay of ``clk_px`` is planned at no more than 1.7 ns at the
slow corner. The Liberty view gives the measured value, which the chip uses to
balance the pass-through neighbours against the block.

4  Pass-Through
===============

Every beat leaves ``pt_out_*`` exactly two ``clk_px`` cycles after it enters
``pt_in_*``, whatever the block is doing. The stages have no reset, so
``rst_px_n`` never drops or delays a beat. The data and tag stages load only
on a valid beat, so ``pt_out_data`` and ``pt_out_tag`` hold the last beat while
``pt_out_valid`` is 0. In scan shift the stages are on the scan chains, and
the frame-buffer controller must ignore the bus then.

5  Power
========

The block has one supply, ``VDD`` with ``VSS``, at 1.2 V nominal. Its supply
pins are the TopMetal2 straps, which run horizontally across the full width of
the block, and the chip grid connects to them from above.

The static IR-drop limit of 3% per rail (32.4 mV at 1.08 V) is shared between
the chip grid and the block grid, since their drops add. The block's grid is
held to 2% (21.6 mV) from its TopMetal2 pins, so the chip grid must keep its
own drop to those pins within 1% (10.8 mV).

6  Port Timing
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

The chip must meet the same figures from its side.

7  Hand-Off Views
=================

The views below are delivered for the base revision and for revision B. The
names are planned and will be confirmed against the Makefile's hand-off
target. Revision B uses the same names with ``mru_eco`` in place of ``mru``.

================================================  =====================================
File                                              Content
================================================  =====================================
``build/handoff/mru.gds``                         Layout, with the macros merged
``build/handoff/mru.lef``                         Abstract with pins and obstructions
``build/handoff/mru_slow_1p08V_125C.lib``         Timing view, slow corner
``build/handoff/mru_typ_1p20V_25C.lib``           Timing view, typical corner
``build/handoff/mru_fast_1p32V_m40C.lib``         Timing view, fast corner
``build/handoff/mru.v``                           Routed netlist with scan chains
``build/handoff/mru.spef``                        Extracted parasitics
``build/handoff/mru.sdc``                         Constraints of both modes
================================================  =====================================
