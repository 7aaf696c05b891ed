..
   ==========================================================================
   interface.rst    Ports, protocols and registers of the MRU
   ==========================================================================

=================================================
Morphological Reconstruction Unit (MRU) Interface
=================================================

1  Overview
===========

The MRU takes a region of interest (ROI) of up to 64 x 64 pixels as a stream
of (mask, marker) pairs on ``clk_px``, reconstructs the marker under the mask
and returns the result as a stream of 8-bit pixels in raster order. Jobs are
started and observed through a register port on ``clk_cfg``, which also
drives a done interrupt. A 137-bit bus of the ISP passes through the block
with a fixed latency. The function and the clocking are given in the MRU
Specification.

Every input is driven by ``sg13g2_buf_4`` and every output drives 10 fF in
both modes. Port timing budgets are listed in the MRU Integration Notes.

2  Ports
========

2.1  Clocks and resets
----------------------

The clocks and resets are listed below. Both resets are active low, asserted
asynchronously and released through a two-stage synchronizer in their own
domain. Their minimum lengths are given in the MRU Specification, section 6.4.

============  ===  =====  =========================================
Port          Dir  Width  Description
============  ===  =====  =========================================
clk_px        in   1      Pixel clock, 100 MHz or 125 MHz by grade
clk_cfg       in   1      Register clock, 40 MHz, asynchronous
rst_px_n      in   1      Reset of the ``clk_px`` domain
rst_cfg_n     in   1      Reset of the ``clk_cfg`` domain
============  ===  =====  =========================================

2.2  ROI stream
---------------

The ROI input is synchronous to ``clk_px``.

============  ===  =====  =========================================
Port          Dir  Width  Description
============  ===  =====  =========================================
roi_valid     in   1      Pixel valid
roi_data      in   16     Mask in [15:8], marker in [7:0]
roi_ready     out  1      Pixel accepted, driven from a flop
============  ===  =====  =========================================

2.3  Result stream
------------------

The result output is synchronous to ``clk_px``.

============  ===  =====  =========================================
Port          Dir  Width  Description
============  ===  =====  =========================================
res_valid     out  1      Result valid, driven from a flop
res_data      out  8      Reconstructed pixel, driven from flops
res_ready     in   1      Result accepted
============  ===  =====  =========================================

2.4  Register port and interrupt
--------------------------------

The register port and the interrupt are synchronous to ``clk_cfg``.

============  ===  =====  =========================================
Port          Dir  Width  Description
============  ===  =====  =========================================
cfg_req       in   1      Access request
cfg_we        in   1      1 for a write, 0 for a read
cfg_addr      in   8      Byte address, bits [1:0] ignored
cfg_wdata     in   32     Write data
cfg_ack       out  1      Access done, driven from a flop
cfg_rdata     out  32     Read data, driven from flops
irq_done      out  1      Done interrupt, driven from a flop
============  ===  =====  =========================================

2.5  Pass-through
-----------------

The pass-through is synchronous to ``clk_px``.

============  ===  =====  =========================================
Port          Dir  Width  Description
============  ===  =====  =========================================
pt_in_data    in   128    Write data from the ISP
pt_in_tag     in   8      Tag from the ISP
pt_in_valid   in   1      Beat valid from the ISP
pt_out_data   out  128    Write data to the frame-buffer controller
pt_out_tag    out  8      Tag to the frame-buffer controller
pt_out_valid  out  1      Beat valid to the frame-buffer controller
============  ===  =====  =========================================

2.6  Test
---------

The test ports are listed below.

============  ===  =====  =========================================
Port          Dir  Width  Description
============  ===  =====  =========================================
scan_en       in   1      Scan shift enable, also clock-gate test
                          enable
test_mode     in   1      Bypasses the reset synchronizers
scan_in       in   8      Scan chain inputs
scan_out      out  8      Scan chain outputs
============  ===  =====  =========================================

3  Stream Protocols
===================

Both streams use the same handshake. A transfer happens at a rising
``clk_px`` edge at which valid and ready are both 1. Once valid is 1, it stays
1 with stable data until the transfer. The block keeps this rule on the result
stream and relies on it on the ROI stream.

3.1  ROI stream
---------------

``roi_ready`` is 1 only during the load phase of a job. It rises after the job
has started and falls at the edge of the last transfer, so exactly
width x height pixels are taken, in raster order with x fastest. ``roi_valid``
may be 1 at any time. Outside the load phase the pixel waits, and it is taken
by the load of the next job. A marker above its mask is clipped to the mask.

3.2  Result stream
------------------

The block gives exactly width x height results in raster order, with x
fastest, after the ROI has been taken completely. ``res_valid`` is 0 outside
the output phase. ``res_ready`` may be 1 or 0 at any time, and the output
waits while it is 0 without losing a result.

4  Register Port
================

4.1  Access protocol
--------------------

An access is accepted at each rising ``clk_cfg`` edge at which ``cfg_req`` is 1
and ``cfg_ack`` is 0. ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` are sampled at
that edge. ``cfg_ack`` is 1 for exactly the next cycle, with ``cfg_rdata``
valid in that cycle. ``cfg_rdata`` is 0 in every other cycle and for a write.
The requester may keep ``cfg_req`` at 1 to make the next access. It is not
accepted at the edge that ends the ack cycle, but at the edge after it, so
back-to-back accesses take two cycles each. A write takes effect at the edge at which it is accepted,
and a read returns the state at that edge. Until the edge that accepts it, a
request may change or be withdrawn.

4.2  Register map
-----------------

The registers are listed below. Offsets are byte addresses. An access to a
reserved offset is acknowledged, reads 0 and writes nothing.

=======  ===========  ======  ====================================================
Offset   Name         Access  Reset
=======  ===========  ======  ====================================================
0x00     CTRL         W       reads 0
0x04     STATUS       R       follows the ``clk_px`` side
0x08     ROI_SIZE     RW      none, reads unknown until written
0x0C     IRQ_ENABLE   RW      0
0x10     IRQ_STATUS   R/W1C   0
0x14     CYCLES       R       reads 0 while DONE is 0
0x18     MAX_WAIT     R       reads 0 while DONE is 0
0x1C     ID           R       constant
0x20     REVISION     R       constant
=======  ===========  ======  ====================================================

The fields are given below. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Register
     - Bits
     - Function
   * - CTRL
     - [0]
     - START. Writing 1 starts a job (section 5). Writing 0 has no effect.
   * - STATUS
     - [0]
     - BUSY. 1 from an accepted START until the job ends, and while the
       ``clk_px`` side reports a running job.
   * - STATUS
     - [1]
     - DONE. 1 after a job has ended and while BUSY is 0, until the next
       START or a ``clk_px`` reset.
   * - ROI_SIZE
     - [5:0]
     - ROI width minus one (0 to 63)
   * - ROI_SIZE
     - [13:8]
     - ROI height minus one (0 to 63)
   * - IRQ_ENABLE
     - [0]
     - Done interrupt enable
   * - IRQ_STATUS
     - [0]
     - Done pending. Set when a job ends that was started since the last
       ``clk_cfg`` reset. Writing 1 clears it.
   * - CYCLES
     - [31:0]
     - ``clk_px`` cycles of the last job, from the first accepted ROI pixel
       to the last result transfer, both counted. Reads 0 while DONE is 0.
   * - MAX_WAIT
     - [15:0]
     - Longest run of consecutive cycles that any requester waited at any
       node bank during the last job's union-find. Reads 0 while DONE is 0.
   * - ID
     - [7:0]
     - ``NUM_THREADS``
   * - ID
     - [15:8]
     - ``WINDOW``
   * - ID
     - [31:16]
     - 0x4D52
   * - REVISION
     - [7:0]
     - Layout revision of the block: 0x00 on the base revision, 0x01 on
       revision B, 0x02 on the 125 MHz grade and 0x03 on the compact
       derivative. The grade and the derivative have revision B's
       function. The base revision does not decode the offset, which
       reads 0 there as a reserved offset does.

STATUS and IRQ_STATUS follow the ``clk_px`` side through two-flop
synchronizers. The edges below are counted from the first rising ``clk_cfg``
edge after the change on the ``clk_px`` side (the ``clk_px`` edge that ends a
job, or the assertion of ``rst_px_n``), as edge 1. Each figure is one edge
later where a synchronizer flop resolves late.

======================================================  ================
Event                                                   ``clk_cfg`` edge
======================================================  ================
Job end: IRQ_STATUS sets, if the job may raise it       3
Job end: a read returns BUSY = 0 and DONE = 1           4
Job end: a read of IRQ_STATUS returns 1                 4
Job end: ``irq_done`` rises, if IRQ_ENABLE is 1         4
``clk_px`` reset: a read returns BUSY = 0 and DONE = 0  4
======================================================  ================

The reads of a job end and of a ``clk_px`` reset come one edge earlier, at
edge 3, for a job that was not started since the last ``clk_cfg`` reset,
because no busy flag holds BUSY then.

5  Job Sequence
===============

A job is run as follows:

1. Write ROI_SIZE, and IRQ_ENABLE if the interrupt is used.
2. Write CTRL with START = 1. BUSY reads 1 from the next access.
3. Stream width x height pixels into the ROI port.
4. Take width x height results from the result port.
5. Wait for DONE = 1 or ``irq_done``, then read CYCLES and MAX_WAIT.
6. Write 1 to IRQ_STATUS to clear the interrupt.

A START is accepted when BUSY is 0 and ``clk_cfg`` sees the ``clk_px`` domain
out of reset. The job begins when ``clk_px`` has seen the request and the
histogram clear of the previous job or reset has finished. A job ends, and
DONE rises, only after the last result transfer and after the 256-cycle
histogram clear that runs during the job. A small ROI therefore takes at least
about 256 cycles of ``clk_px`` from the start of union-find to its end, even
when its results have all been sent. The ``clk_px`` side ends the job at the
later of two rising ``clk_px`` edges: the second edge after the last result
transfer, and the (width x height + 535)th edge after the last ROI transfer,
at which the clear has finished. A ``rst_px_n`` asserted before that edge
aborts the job, and DONE stays 0. The register port sees the end as section
4.2 gives.

6  Interrupt
============

``irq_done`` is IRQ_ENABLE[0] and IRQ_STATUS[0], registered on ``clk_cfg``. It
is a level and follows a change of either bit one ``clk_cfg`` cycle later.

7  Pass-Through
===============

The pass-through copies ``pt_in_*`` to ``pt_out_*`` with a latency of exactly
two ``clk_px`` cycles, every cycle, through two register stages. It is
independent of the jobs and of the register port. The data and tag stages are
clocked only for a valid beat, so ``pt_out_data`` and ``pt_out_tag`` hold the
last valid beat while ``pt_out_valid`` is 0.

The pass-through has no reset. ``rst_px_n`` never interrupts it, and a beat
present at a reset leaves on time. After power-up ``pt_out_valid`` is defined
once ``clk_px`` has run two edges with ``pt_in_valid`` defined.

8  Test Ports
=============

In functional mode ``scan_en`` and ``test_mode`` must be 0. In shift mode both
are 1, both clocks run at 50 ns, and the eight chains shift from ``scan_in[i]``
to ``scan_out[i]``. Chain 7 holds the ``clk_cfg`` flops and chains 0 to 6 the
``clk_px`` flops. The pass-through flops are on chains, so ``pt_out_*`` carries
scan data in shift mode. With ``test_mode`` at 1 the resets act directly from
their pins.

9  Resets at the Ports
======================

No port accepts a transfer while the logic behind it is in reset. The port
states during each reset are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During ``rst_px_n``
     - During ``rst_cfg_n``
   * - ``roi_ready``
     - 0
     - unchanged
   * - ``res_valid``
     - 0
     - unchanged
   * - ``cfg_ack``, ``cfg_rdata``
     - unchanged, the port stays accessible
     - 0, until the reset synchronizer releases two ``clk_cfg`` cycles after
       the reset ends
   * - ``irq_done``
     - unchanged
     - 0
   * - ``pt_out_*``
     - unchanged, the pass-through has no reset
     - unchanged

After ``rst_px_n`` ends, ``roi_ready`` stays 0 until a START has been accepted
and the histogram clear has finished. When the START is accepted before the
clear has finished, ``roi_ready`` rises at the later of the 263rd rising
``clk_px`` edge after ``rst_px_n`` rises and the fourth ``clk_px`` edge after
the START is accepted. The count of 263 is made up of the stages below.

==========  ================================================================
Edges       Stage
==========  ================================================================
1 to 2      Reset synchronizer
3           Phase control leaves reset and requests the histogram clear
4           The clear starts
5 to 260    The clear counts the 256 bins, one a cycle
261         The clear ends
262         The START is taken and the load is started
263         ``roi_ready`` rises
==========  ================================================================

The synchronizer stages and the 256 bins follow from the rules of the MRU
Specification (section 6.4). The single edges are register stages of the
phase control, the sorter and the loader, read from the RTL and confirmed by
a signal trace (run bench-3).

After ``rst_cfg_n`` ends, the first access is accepted at the first edge at
which the reset synchronizer has released and ``cfg_req`` is 1. With
``cfg_req`` held at 1 through the reset, that is the third rising ``clk_cfg``
edge after ``rst_cfg_n`` rises.

10  Concurrent Requests
=======================

Every case in which two requests can meet on one address or resource is
listed below with its outcome. Where the order is free, the table says so and
gives the outcomes that are allowed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - START while BUSY is 1
     - Acknowledged and ignored. The running job is not affected, and BUSY,
       DONE and ROI_SIZE are unchanged.
   * - START while ``clk_px`` is in reset
     - Acknowledged and ignored while ``clk_cfg`` sees the ``clk_px`` domain
       in reset, so BUSY and DONE stay 0 and no job runs after the reset. A
       START accepted shortly before ``clk_cfg`` sees a ``clk_px`` reset is
       dropped when it sees it, with BUSY and DONE back at 0. Whether a START
       written within a few cycles of the reset edge is ignored or dropped
       is free, and in neither case does a job run.
   * - START shortly after ``rst_px_n`` ends
     - Ignored until ``clk_cfg`` sees ``px_alive`` high. A START accepted
       afterwards starts its job once the histogram clear has finished.
   * - Register write while BUSY is 1
     - ROI_SIZE ignored. IRQ_ENABLE and IRQ_STATUS take effect. CTRL as for
       START while BUSY.
   * - STATUS read in the first access after START
     - BUSY = 1, DONE = 0. The previous job's DONE is masked.
   * - CYCLES or MAX_WAIT read while BUSY is 1
     - Read 0. Both are valid only while DONE is 1, and then hold the last
       job's values.
   * - IRQ_STATUS write of 1 in the ``clk_cfg`` cycle in which a job's end
       is seen
     - The set wins and IRQ_STATUS reads 1. As a rule, a set and a clear in
       one cycle leave the bit set.
   * - ``rst_cfg_n`` while a job runs
     - The job runs on. BUSY reads 1 until it ends, so START and ROI_SIZE
       writes are ignored meanwhile. At its end DONE reads 1 and IRQ_STATUS
       stays 0.
   * - Access in progress when ``rst_cfg_n`` is asserted
     - No ack is given. The requester keeps ``cfg_req`` at 1, and the access
       is accepted after the release.
   * - ``roi_valid`` outside the load phase
     - Not accepted, ``roi_ready`` is 0. The pixel waits for the next load.
   * - ``res_ready`` before results
     - No effect. ``res_valid`` stays 0 until the output phase.
   * - Two requesters at one node bank in one cycle
     - Fixed priority, highest first: phase units outside union-find (never
       active during it), union writes, sequencer, thread 0 to thread
       ``NUM_THREADS`` - 1. Every requester holds its request until granted.
       In revision B a thread that has lost four consecutive cycles wins over
       the sequencer and the other threads (the lowest index among such
       threads first), but never over a union write.
   * - Read and write of one node word in one cycle
     - Cannot both reach a single-port bank. The arbiter grants one, a write
       lands at the edge that ends its grant cycle, and a read granted later
       returns the new word.
   * - Reads of one histogram bin while it is being written
     - Every count or pointer still being written is forwarded to every later
       read of the same bin, whatever levels come between.
   * - Histogram clear and the next load
     - The next load starts only after all 256 bins are cleared, so every job
       starts from 256 zero bins.
