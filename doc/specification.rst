..
   ==========================================================================
   specification.rst    Specification, floorplan and clocking of the MRU
   ==========================================================================

======================================================
Morphological Reconstruction Unit (MRU) Specification
======================================================

1  Function
===========

The MRU reconstructs an 8-bit marker image under an 8-bit mask image by
grayscale dilation, over a region of interest (ROI) of 1 x 1 to 64 x 64
pixels. The ISP streams the ROI in as (mask, marker) pairs, the block builds a
union-find forest of the pixels in ten SRAM macros, and the reconstructed
image streams out in raster order. Every result equals the grayscale
reconstruction by iterated geodesic dilation of min(marker, mask) under the
mask, with 8-connectivity.

The block also carries the ISP's 137-bit write bus to the frame-buffer
controller through two register stages, and it is controlled through a
register port on its own clock. Ports, protocols and registers are specified
in the MRU Interface Specification.

The block is one flat level (``mru``) in IHP SG13G2, closed at 100 MHz on
``clk_px`` at the slow corner (1.08 V, 125 C) with 5% OCV. A 125 MHz grade
of revision B's function in the same outline and pins is specified in
section 12. The two parameters
below set its size. Values marked *est.* in this document are planned, and
measured values name the run that gave them (see the run records).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Parameter
     - Default
     - Legal
     - Meaning
   * - ``NUM_THREADS``
     - 4
     - 4 to 8
     - Find threads. Four came nearest 30,000 cells in the first synthesis
       (29,356 cells, run synth-0).
   * - ``WINDOW``
     - 4
     - 1 to 8
     - Pixels in flight in the union-find pipeline. With neighbour pruning
       the model gives 14,233 union-find cycles on the workload at 4, and
       the whole job meets its bound with 9% to spare (run bench-1). The
       bound of section 3 is met with 2 to 8 at 4 and 5 threads and with 3
       to 8 at 6 to 8 threads. Smaller windows are legal but slower (run
       params-1).

2  Algorithm
============

2.1  Processing order
---------------------

Pixels are processed in decreasing mask level. Pixels of equal level are
taken in serpentine order: row 0 first, even rows from left to right and odd
rows from right to left. The serpentine position of pixel (x, y) in an ROI of
width w is

``serp(x, y) = y * w + (y odd ? w - 1 - x : x)``

Plain raster order would make every row of a plateau a parent chain as long as
the row, and the first find of the next row would walk all of it. With the
serpentine order the next row starts beside the end of the previous one.

Pixel q is processed before pixel p if and only if mask(q) > mask(p), or
mask(q) = mask(p) and serp(q) < serp(p). This order key is evaluated from the
mask field of the neighbour's node word, which never changes after the load.
For an 8-neighbour the serpentine comparison needs no width, because the row
above is always earlier, the row below always later, and within the row the
direction follows the parity of y.

2.2  Link rule
--------------

When pixel p is processed, its value starts at v = min(marker(p), mask(p)).
For every processed 8-neighbour q, the root r of q is found, and every
distinct r is treated as follows:

* If value(r) < mask(p), r is linked under p (parent(r) = p) and
  v = max(v, value(r)).
* If value(r) >= mask(p), r stays a root. Every pixel of its set already has
  its final value, and v = max(v, value(r)).

Finally v = min(v, mask(p)) is written as value(p), and p is marked
processed. A root that stays a root in this way is never linked later,
because every later pixel has a mask level no higher than mask(p).

2.3  Path compression with one parent field
-------------------------------------------

With the link rule, every pixel that is not a root ends with the value of the
root of its set. A parent pointer therefore only has to lead to some ancestor
of the pixel, never to a particular one. Path compression replaces a parent by
the root found for it, which is also an ancestor, so one parent field serves
both the find and the resolve pass. Two more properties follow from the
rules:

* A parent pointer only ever moves to an ancestor, so a parent read earlier
  is still a valid starting point for a find.
* A pixel's value is written once, when it retires, and a root's value never
  changes afterwards.

2.4  Resolve
------------

The resolve pass reads the sorted-index memory from the last slot to the
first, the exact reverse of the processing order, and writes
value(parent(p)) into every pixel p that is not a root. A parent is always
processed after its children, so it is resolved before them. Resolving in any
other order is wrong. With mask [5, 5, 5] and marker [0, 0, 5] in one row,
increasing level with raster ties gives [0, 5, 5] instead of [5, 5, 5].

3  Phases and Throughput
========================

A job runs the phases below in order on ``clk_px``. The estimates are for a
full 64 x 64 ROI with a source and a sink that never stall, counted from the
first accepted ROI pixel to the last result transfer (the CYCLES register).

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Phase
     - Work
     - Cycles (est.)
   * - Load
     - Write node words, count the 256-bin level histogram
     - 4,100
   * - Prefix
     - Bin start slots, highest level first
     - 270
   * - Scatter
     - Read mask levels in serpentine order, write each index into its slot
     - 4,110
   * - Union-find
     - Pixels in sorted order, about 3.4 cycles each. The histogram is
       cleared meanwhile.
     - 14,000
   * - Resolve
     - Reverse sorted pass, about 1.2 cycles each
     - 5,000
   * - Output
     - Raster read-out, one pixel per cycle
     - 4,100
   * - Total
     -
     - 31,600

The bound on the reference workload is 42,000 cycles with 4 and 5 threads and
36,000 with 6 to 8 threads. ``WINDOW`` 2 to 8 meets it at 4 and 5 threads, and
3 to 8 at 6 to 8 threads. With ``WINDOW`` 2 the job takes 41,936 cycles at
every thread count, and with ``WINDOW`` 1 it takes 61,173 (run params-1). The other phases take 17,580 cycles, so union-find may
take up to 18,420 cycles (4.5 cycles a pixel) before the 6-thread bound is
missed. The union-find estimate is confirmed by the reference model's access
statistics (bank accesses and hops per pixel, longest find) on the reference
workload, a flat 64 x 64 ROI and a long-chain image before ``WINDOW`` is fixed.

The reference workload is the test case ``workload``, a 64 x 64 inspection
image made by the project's case generator (background gradient, blobs, small
defects and noise, with marker = mask - 24 clipped at 0). The contention ROI
is the test case ``contention``. It has five stall sites,
each on its own node bank (banks 0, 2, 4, 5 and 7) and its own mask level. At
each site, sequencer reads and union writes take the bank in every cycle of
two bands of rows, and a path-compression write into the bank, left by a
group of trigger pixels just before the bands, waits behind them under fixed
priority. A site stalls a write only for some trigger counts, so one site
alone can lose its stall to a small change of the schedule, and the image
relies on the five together. On the base RTL its MAX_WAIT is 267 cycles. In
18 variants with one trigger more or less at one site, shifted bands or
another site order, it stayed between 255 and 267 cycles, and revision B held
every variant to 5 cycles (run bench-3).

3.1  End of a job
-----------------

The histogram must hold 256 zero bins when a load starts. The clear writes one
bin a cycle on the histogram's write port and starts with union-find, which
does not use the histogram. A full ROI hides the 256 cycles, but a small ROI
does not (a 4 x 4 ROI finishes union-find, resolve and output in about 100
cycles). The rule is therefore:

* A job ends (done) only after the output phase has made its last transfer
  and the clear has written all 256 bins.
* No job starts before the clear has finished.
* After every ``clk_px`` reset the clear runs once before a start is taken.

CYCLES stops at the last result transfer and does not include the wait for
the clear.

4  Memories
===========

The ten macros are listed below with their layouts. Field writes use the
macros' bit masks, so no field is read, modified and written back.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 40

   * - Use
     - Macro (size)
     - Count
     - Organization
   * - Node store
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um)
     - 8
     - Bank = {y[0], x[1:0]}, word address = {y[5:1], x[5:2]}
   * - Sorted indices
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x 336.46 um)
     - 1
     - Slot s in word s[11:2], lane s[1:0]
   * - Histogram
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (419.95 x 136.97 um)
     - 1
     - Read on port A, write on port B

A pixel index is 12 bits, {y[5:0], x[5:0]}, with a row stride of 64 whatever
the ROI width. The node word holds the fields below.

=========  ==========  =========================================================
Bits       Field       Content
=========  ==========  =========================================================
[11:0]     parent      Index of the parent, own index for a root
[19:12]    mask        Mask level, written at load and never changed
[27:20]    value       min(marker, mask) at load, final value at retirement,
                       root value after resolve
[28]       processed   Set at retirement
[31:29]    zero
=========  ==========  =========================================================

A lane of the sorted-index memory occupies bits [16L+15:16L] and holds the
index in its low 12 bits, with the upper four bits written 0. Lanes are
written one at a time with the bit mask. Slot 0 holds a pixel of the highest
mask level.

A histogram word holds the count of its bin during the load. The prefix pass
turns it into the bin's write pointer (the first slot of the bin), which the
scatter increments. A read of a bin on port A in the cycle that port B writes
it returns the old word, so the loader and the scatter forward every count or
pointer still being written to every later read of the same bin. Comparing
only consecutive levels is not enough (the sequence 40, 41, 40 breaks it).

The SRAM delay inputs (``A_DLY``, ``B_DLY``) are tied high and the BIST pins
are tied inactive.

5  Union-Find Engine
====================

The engine contains the sequencer, ``NUM_THREADS`` find threads, the union
unit and eight bank ports, one beside each node macro. Throughput comes from
the threads and from the pixels in flight, never from a deeper hop.

5.1  Sequencer and pixel window
-------------------------------

The sequencer reads the sorted indices four to a word and admits each pixel
into one of ``WINDOW`` slots, which form a ring in sorted order. For the
admitted pixel p it reads p's own word and the words of its in-ROI
8-neighbours, at most one read per bank a cycle. Rows y - 1 and y + 1 map to
the same three banks, so the nine words take at least two cycles.

For every in-ROI neighbour q that is processed by the order key:

* If parent(q) = q, q is a candidate root with value(q) as read.
* Otherwise a find is dispatched to a free thread, starting at parent(q).

Neighbours that are not processed are ignored. The processed flag is not used
for this decision, because a neighbour still in flight reads as unprocessed.
A neighbour that is in flight or recently retired reads as a root with its
load value, and the union unit corrects it from its table (section 5.4).

5.2  Find threads and the hop
-----------------------------

A thread keeps one dependent hop in flight. It reads the word at its current
address, and if the parent equals the address the root is found. Otherwise
the parent becomes the next address. The root and its value go to the slot as
soon as they are known. The thread then writes parent = root into the few
nodes it walked (parent field only, by bit mask) and becomes free when those
writes have been granted.

Without bank contention a hop takes exactly four cycles, from the thread's
address register to its next address register, as below.

=====  ====================================================================
Cycle  Path
=====  ====================================================================
1      Thread address register, bank decode, arbitration and address mux,
       across the channel to the macro pins
2      Macro access (6.5 ns at the slow corner) into the read-data register
       beside the macro
3      Read data through the 8:1 return mux to the thread's word register
4      Compare the parent with the node address, register the next address
=====  ====================================================================

Each cycle starts and ends in a register, so the loop cannot be pipelined
further. The timing budget of each cycle is derived in section 9.3.

5.3  Bank ports and arbitration
-------------------------------

Each bank port arbitrates the requesters of its bank, muxes address, data and
bit mask into the macro, registers the read data and counts waits. Every
requester holds its request until it is granted. In the base revision the
priority is fixed, highest first:

1. Phase units outside union-find (``ext``). These never request during
   union-find and are always granted.
2. Union unit writes.
3. Sequencer reads.
4. Thread 0, thread 1, up to thread ``NUM_THREADS`` - 1.

A read and a write of the same node word cannot both reach a single-port bank
in one cycle. The arbiter grants one of them, a write lands at the clock edge
that ends its grant cycle, and a read granted later returns the written data.
A read granted earlier returns the old word, which is safe because a parent
only moves to an ancestor and the union unit corrects stale roots and values.

Each bank port counts the consecutive cycles that a requester waits. The
longest wait over all banks since the start of union-find is reported in
MAX_WAIT.

The waits of a job depend only on its image, because union-find starts after
the load and none of its requesters sees port traffic. A 1 x 1 ROI never has
two requesters at one bank, so its MAX_WAIT is 0. The base RTL gives the
MAX_WAIT values below for seven small images with ``NUM_THREADS`` = 4 and
``WINDOW`` = 4, and the testbench expects them exactly on both revisions.
Other parameters are held only to the bounds of the paragraph after the
table. In the block images the mask is 200 inside the
block and 0 elsewhere, and the marker equals the mask. No pixel is then linked
and no find is dispatched, so every wait is a sequencer read behind a union
write. In the bank-pair image each pixel at 150 links the two single-pixel
roots diagonally to its left, which both lie in bank 0, so its retirement
writes bank 0 in two consecutive cycles. The values follow the engine's
schedule and are updated with it.

=============  ======  ==================================  ==========================  ========
Image          ROI     Mask                                Marker                      MAX_WAIT
=============  ======  ==================================  ==========================  ========
Row plateau    64 x 1  100 everywhere                      100 at (0, 0), 0 elsewhere  0
Block A        4 x 4   Block x = 0 to 2, y = 1             Equal to the mask           1
Block B        5 x 3   Block x = 0 to 1, y = 0 to 2        Equal to the mask           1
Block C        4 x 4   Block x = 1 to 3, y = 1 to 2        Equal to the mask           1
Seeded column  4 x 4   200 in column x = 1, 100 elsewhere  100 at (0, 0), 0 elsewhere  1
Bank pairs     16 x 4  150 at x = 1, 5, 9, 13 on y = 1,    120 where the mask is 200,  2
                       200 at x - 1 on y = 0,              60 where it is 190,
                       190 at x - 1 on y = 2, 5 elsewhere  0 elsewhere
Held find      3 x 5   200 at (0, 0), (0, 1), (1, 1),      100 at (0, 2), 200 at       4
                       (2, 1), (2, 2), (0, 3), (1, 4),     (2, 2), 0 elsewhere
                       (2, 4), 100 elsewhere
=============  ======  ==================================  ==========================  ========

The data bound four of these values from above. In the row plateau and the
block images no find is dispatched, so only the sequencer and the union unit
request. A retirement there writes at most one word into each bank, because
the row plateau's link write goes to the left neighbour's bank and its own
word to its own bank, and the block images link nothing. Union writes to one
bank are then at least two cycles apart (see below), and a sequencer read
waits at most one cycle. In the bank-pair image each pixel at 150 writes bank
0 twice in a row, which holds a sequencer read there for two cycles at most,
but the writes of the background's retirements are not bounded as simply. The
specification does not fix the cycle in which the sequencer issues a pixel's
reads relative to the writes of the retirement before, so whether a read meets
a write at all, which gives 0 or the bound, is measured. So are the waits of
finds, which the seeded column, the bank pairs and the held find dispatch,
because a find also yields to the sequencer and to lower threads for as long
as they request.

In the held-find image, a find of thread 2 reading (2, 4) loses one cycle to a
union write and three to sequencer reads at bank 2, and it is granted in the
next cycle, in which the reads have ended (run tests-1). No other requester of
the image waits more than two cycles.

Revision B adds a starvation guard to every bank port. A thread loses a
cycle when it requests a bank and is not granted. A thread that has lost four
consecutive cycles is starving, and it wins in the next cycle over the
sequencer and over the threads that are not starving. The priority of
revision B is, highest first:

1. Phase units outside union-find (``ext``).
2. Union unit writes.
3. Starving threads, the lowest index first.
4. Sequencer reads.
5. The other threads, the lowest index first.

A starving thread never outranks a union write. A union write therefore
waits at most while ``ext`` requests, which never happens during union-find,
so its table entry (section 5.4) is released in bounded time. Both rules hold
from the base RTL on, so the change to revision B touches only the order
below the union unit.

Each find thread keeps a two-bit loss count, which serves the arbiters of
all eight banks because a thread requests one bank at a time. The count holds
the lost cycles after the first one and stops at three. It is cleared at
reset and in every cycle in which the thread is granted or does not request.
Two bits cannot also tell one lost cycle from none, so the first one is
marked by bit 0 of the thread's wait counter, which is at most 1 while the
count is 0. A thread is starving while its count is 3, which is exactly when
it has lost four or more consecutive cycles. An assertion in every thread
compares the two in every cycle out of reset. In each arbiter a starving
request masks the sequencer's request and those of the threads that are not
starving, so the fixed-priority chain of the base revision is kept and picks
the starving thread.

A wait is counted as MAX_WAIT counts it, in consecutive lost cycles of one
requester at one bank. The guard bounds the waits during union-find under
three assumptions:

* ``ext`` never requests during union-find.
* The union writes granted at a bank during one wait are those of one
  retirement, at most five (the pixel's own word and four links). A union
  write is granted in its first cycle, a retirement's writes land before the
  next retirement commits, and the commit cycle raises no write, so at most
  five union writes reach one bank in a row.
* A thread of lower index is granted as a starving thread at most once
  during the wait. To starve twice it would have to lose four more cycles at
  that bank within the wait.

A thread then waits at most four cycles before it starves, and after that
only for union writes and for starving threads of lower index. The sequencer
waits only for union writes and starving threads. The bounds follow in the
next table.

============  ==============================  =====================  ==================
Requester     Outranked by                    Bound (cycles)         NUM_THREADS = 4
============  ==============================  =====================  ==================
Union write   ``ext``                         0                      0
Thread i      any requester for four cycles,  4 + 5 + i              12 (thread 3)
              then union writes and starving
              threads below i
Sequencer     union writes, starving threads  5 + ``NUM_THREADS``    9
============  ==============================  =====================  ==================

Up to the first cycle in which the base would make a thread lose a fifth
consecutive cycle, revision B grants exactly as the base does. A thread that
has lost four cycles and that the fixed priority grants anyway wins under the
guard too, and no other thread at that bank is then starving. On an image
whose MAX_WAIT on the base is 4 or less revision B therefore reads the same
MAX_WAIT, and on any other image at least 4. The testbench holds revision B to
the values of the table above on this ground. The held-find image reads 4
only if its find is denied priority while it has lost three cycles, and a
thread that took priority one loss early would read 3.

The bounds are not a guarantee for every image. A bank that takes the writes
of several retirements while a thread starves, or a thread of lower index
that starves twice within one wait, makes a wait longer. The measured waits
on the contention image are given in section 10.

The union unit bounds the waits of the block images. Each retirement writes
one word, and a retirement commits only after the writes of the one before
have landed, so two union writes are at least two cycles apart and a
sequencer read waits at most one cycle. The values of the table were measured
on the RTL (runs bench-3, mutants-2 and tests-1).

5.4  Union unit
---------------

The union unit retires the oldest slot once all its candidates are known. It
keeps a table of the last T retirements, each entry holding the pixel, its
final value and the roots it linked, with T >= ``WINDOW`` + 1.

Each candidate (root r, value) is first corrected against the table, from the
oldest entry to the newest:

* If r is the entry's pixel, the value becomes the entry's value.
* If r is among the entry's linked roots, r becomes the entry's pixel and the
  value becomes the entry's value.

The link rule of section 2.2 is then applied to the corrected candidates, and
the retirement writes parent(r) = p for each linked root, then value and
processed into p's word, all by bit mask. Linking one root twice writes the
same word twice and is harmless. The chase over the table is pipelined (for
example two candidates a cycle), never one chain over all candidates.

Every write of a retirement lands before the next retirement starts. An entry
stays in the table until it is one of the T most recent and all its writes
have landed.

5.5  Correctness window
-----------------------

A read by the sequencer or a thread for pixel p is issued after p is
admitted, so it sees every write that landed before its grant. The
retirements it may miss are those whose writes landed after p's admission. At
p's retirement there are at most ``WINDOW`` of them: the ``WINDOW`` - 1 pixels
ahead of p in the ring, and one earlier retirement whose writes were still
landing when p was admitted. A table of T >= ``WINDOW`` + 1 entries holds all
of them, so every stale root and every stale value is corrected.

A processed neighbour always retires before p, because retirement follows the
sorted order. An assertion checks that a processed neighbour whose word reads
processed = 0 is a pixel in the window or in the table.

5.6  Protocol model
-------------------

The bank protocol of the engine is model-checked at message level by a Murphi
model (``make model``) with a 2 x 2 ROI, two banks, two threads, a window of
two and a table of three entries. It checks ownership, data, order and
deadlock, with revision B's guard and the union write hold as switches.
Findings and what the model leaves out are recorded here when it has run.
Each counterexample becomes a bench test.

A second model follows the hop pipeline cycle by cycle on a 3 x 2 ROI with
the same banks, threads, window and table. With the guard switched on and
ranked as in section 5.3, it checks the wait bounds of that section at its
own size. There the guard's threshold is cut to two lost cycles, so that
starvation is reached within a few pixels, and at most two union writes
reach one bank in a row, which the model checks. The bound of thread i is
then 2 + 2 + i cycles and that of the sequencer 2 + 2. Every image of the
size passes, with the waits in the next table (run guard-1).

===========  =====  =======================  ==================
Requester    Bound  Longest wait, guard on   Longest wait, off
===========  =====  =======================  ==================
Thread 0     4      3                        6
Thread 1     5      4                        7
Sequencer    4      4                        2
===========  =====  =======================  ==================

The guard shortens the threads' waits at the cost of the sequencer's. With
the guard off both threads break their bounds, thread 0 for example on the
image ``1/0 2/0 1/0 | 2/2 1/0 2/1`` (mask/marker in raster
order, rows separated by a bar). A guard ranked above the union unit makes a union write wait. The
bounds also hold with the threshold of four lost cycles. The model counts
lost cycles directly rather than through the two-bit count and the wait
counter, which the assertion of section 5.3 covers. It has neither four
threads nor five union writes in a row at one bank, so it does not reach the
bounds of 12 and 9 cycles.

6  Clocks, Resets and Crossings
===============================

6.1  Clocks and modes
---------------------

The block has two clocks and two modes. The table gives the clock periods.

==========  ==========  ==========  ===========================================
Clock       func        shift       Use
==========  ==========  ==========  ===========================================
clk_px      10 ns       50 ns       Pixel pipeline, memories, pass-through
clk_cfg     25 ns       50 ns       Register port, interrupt
==========  ==========  ==========  ===========================================

The clocks are asynchronous to each other. In ``func``, ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1, every flop is a scan flop on one
of eight chains, and chain 7 holds exactly the ``clk_cfg`` flops, so no chain
mixes domains. Clock gates are ``sg13g2_slgcp_1`` behind a wrapper, enabled by
``scan_en`` in shift. No port is on a divided clock.

6.2  Crossings
--------------

Every signal that crosses between the domains is listed below. The crossing
paths are bounded by a 10 ns maximum delay, which is shorter than the two
destination cycles that the qualifier of each multi-bit crossing takes.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Direction
     - Method
   * - ``start_req``
     - cfg to px
     - Level, two-flop synchronizer. The px side takes it with an armed edge
       detector.
   * - ``px_alive``, ``px_busy``, ``px_done``
     - px to cfg
     - Levels, two-flop synchronizer without reset
   * - ROI size (12 bits)
     - cfg to px
     - Held while BUSY. Copied by clk_px when a job starts, qualified by the
       synchronized request.
   * - CYCLES, MAX_WAIT (48 bits)
     - px to cfg
     - Snapshot flops, written when a job ends and read by the clk_cfg read
       mux only while the synchronized done is 1

The ROI size register, its ``clk_px`` copy and the snapshot are data flops
without reset. A reset therefore only clears a qualifier and never changes
data that the other domain is capturing.

6.3  Start and done handshakes
------------------------------

A START write is taken by ``clk_cfg`` when BUSY is 0 and the synchronized
``px_alive`` is 1. It sets ``start_req`` and a ``clk_cfg`` busy flag in the
same edge. The flag makes BUSY read 1 and DONE read 0 from the next access on,
and it locks ROI_SIZE before ``clk_px`` has seen the request. The flag is
released on the next rise of the synchronized done or when the synchronized
``px_alive`` is seen low. BUSY reads 1 while the flag is set or the
synchronized ``px_busy`` is 1.

``start_req`` is cleared when the synchronized ``px_busy`` is 1 or the
synchronized ``px_alive`` is 0. On the ``clk_px`` side the request
synchronizer resets to 1, and an armed flop is set only while the
synchronized request is seen low. A job starts when the detector is armed, the
request is high, the unit is idle and the histogram clear has finished. The
ROI size is copied in that cycle, ``px_busy`` rises, ``px_done`` falls and the
detector is disarmed. A request level left over from before a ``clk_px`` reset
therefore never starts a job.

A job ends with ``px_done`` rising and ``px_busy`` falling in one cycle, and
CYCLES and MAX_WAIT are captured in the same cycle. The two levels cross
through separate synchronizer flops, so ``clk_cfg`` can see the two changes
in different cycles. After a ``clk_cfg`` reset during a job, BUSY then reads 0
for a cycle before the synchronized done rises, and a START can be accepted in
that cycle. A job-seen flop therefore ties each done to its START. It is
cleared by an accepted START and set while the synchronized ``px_busy`` is 1.
``clk_cfg`` counts a rise of the synchronized done only after it has seen it
low while out of reset, and only while the job-seen flop is set. A counted
rise releases the busy flag and sets IRQ_STATUS if the flag was set, that is,
if the job was started since the last ``clk_cfg`` reset. A done that reaches
``clk_cfg`` after a START, but belongs to the job before it, is not counted,
so BUSY reads 1 from the access after the START until that START's job ends.
The status timing at the register port is given in the MRU Interface
Specification, section 4.2.

6.4  Resets
-----------

Each domain has an active-low reset with asynchronous assertion and a
two-stage synchronizer for the release, bypassed by ``test_mode``. No port
accepts a transfer while the logic behind it is in reset, and a reset of one
domain alone never produces a start, a done or an interrupt in the other.

A ``clk_px`` reset alone has these effects:

* The running job is aborted. ``roi_ready`` and ``res_valid`` are low during
  the reset, and the aborted job never restarts by itself.
* ``clk_cfg`` sees ``px_alive`` fall, clears the busy flag and ``start_req``,
  and reads BUSY = 0 and DONE = 0. The register file stays accessible.
* After the release the histogram clear runs (256 cycles), and no job starts
  before it has finished. ``clk_cfg`` accepts a START again once it has seen
  ``px_alive`` high.
* The pass-through has no reset, so its beats are never lost.

A ``clk_cfg`` reset alone has these effects:

* The register port accepts no access until the reset synchronizer releases.
  A request shown during the reset or before the release is not an access
  and writes nothing. The ROI size flops have no reset, so the port's access
  term includes the synchronized reset.
* ``start_req``, the busy flag, IRQ_ENABLE and IRQ_STATUS are cleared, so
  ``irq_done`` is 0. ROI_SIZE keeps its value.
* A running job runs on. BUSY reads 1 until it ends, from the synchronized
  ``px_busy``, and DONE reads 1 after it ends. Its end sets no interrupt,
  because it was not started since the reset.
* The status synchronizer has no reset, so DONE still reads 1 after the
  release if the last job had ended.

The minimum lengths below are set by the handshakes that each reset must
clear.

==========  ====================  ============================================
Reset       Minimum               Set by
==========  ====================  ============================================
rst_px_n    5 clk_cfg periods     ``clk_cfg`` must see ``px_alive`` low
            (125 ns)
rst_cfg_n   3 clk_cfg periods     ``clk_px`` must see ``start_req`` low
            (75 ns)
==========  ====================  ============================================

``rst_px_n`` clears the ``clk_px`` flops at once, and ``px_alive`` rises again
about three ``clk_px`` cycles after the release. ``clk_cfg`` must sample
``px_alive`` low at least once, or its busy flag and request are never
cleared, BUSY reads 1 for ever and every later START is ignored. One
``clk_cfg`` period covers the worst phase, and a second covers a first sample
that resolves high. The remaining three periods are margin, so that the
busy flag and request are also cleared before the next START could be taken.
Five ``clk_cfg`` periods are 12.5 ``clk_px`` periods, far longer than the
``clk_px`` reset synchronizer needs.

``rst_cfg_n`` clears the ``clk_cfg`` flops at once, and the register port stays
closed for two more ``clk_cfg`` cycles after the release. ``start_req`` falls
with the reset and must be sampled low by ``clk_px``, through its two-stage
synchronizer, so that the start detector is armed for the next START. That
takes at most three ``clk_px`` periods (30 ns). Three ``clk_cfg`` periods give
more than twice that, and stay far above the 10 ns bound on the reset input
paths.

When both resets are asserted together, each domain behaves as above and the
block returns to its power-up state, with the histogram cleared before the
first job.

6.5  Clock gating
-----------------

Almost all register power is clock-pin power. On the reference workload an
ungated scan flop takes 3.5 to 4.3 uW whatever its data does, and a flop
behind a phase gate takes 0.6 to 0.8 uW. In release 1.2 the union-find engine
was ungated and gave 13.3 of the 33.5 mW, with 6.4 mW more in the free clock
tree that served it (run power-1). The engine therefore has a phase gate, and
its register groups that load seldom within the phase have gates of their
own.

Every gate is the wrapper of ``sg13g2_slgcp_1`` with ``scan_en`` as test
enable, takes ``clk_px`` from the free tree and is never nested behind another
gate. A gated register loads only in a cycle in which its gate is enabled. No
enable depends on a bank grant, so hop cycle 1 ends in no gate. The clock
gating setup and hold checks of every gate are timed like any other path.

The phase gates and the thread gates are enabled during reset, so that
their registers with a reset are cleared even when no reset edge arrives.
The other group gates clock only registers without a reset. The phase gates
are also enabled in every cycle of their phase and in the two cycles after
it. The phase starts in the cycle in which its start
pulse is high, and the two further cycles let a unit drop its done pulse and
its requests back to zero. The engine's phase runs from the cycle in which
``uf_start`` is high to the cycle in which ``uf_done`` is high, so the edge
that clears the done pulse and the edges that return the sequencer, the union
unit and the threads to idle are all clocked. The engine's two further
cycles are margin, because its units are idle when the done pulse rises.

The reset term of an enable changes with the asynchronous reset, so a gate
can pass a short pulse when the reset is asserted. Registers with a reset
are held by it, and every register without one is written again before it
is read in the next job, so the pulse is not timed.

The table below lists the phase gates.

==================  ==================================  ==========================
Gate                Enabled                             Registers
==================  ==================================  ==========================
``u_gate_loader``   Load phase and two cycles           Loader
``u_gate_sorter``   Prefix, scatter, histogram clear    Sorter
                    and two cycles
``u_gate_engine``   Union-find phase and two cycles     Engine registers not in
                                                        the table below
``u_gate_resolve``  Resolve phase and two cycles        Resolve
``u_gate_output``   Output phase and two cycles         Output
==================  ==================================  ==========================

On the engine clock stay the engine's pixel count, busy flag and longest
wait, the sequencer's fetch, admission and read pipeline, its candidate
states and slot pixels, the union unit's control, pair stage and link list,
and the bank ports' wait counters. The bank ports' read-data registers and
read flags stay on the free clock, because the loader, sorter, resolve and
output units read the node banks through them in every phase.

The group gates below take the engine's registers that load on a condition of
their own. Each condition is the OR of the load conditions of the gate's
registers, built from registers and from the union unit's commit decision.

========================  ==================================  =========  ========
Gate                      Enabled when                        Registers  Enabled
========================  ==================================  =========  ========
Find thread i (4)         Start, thread busy or result held   136 each   5 to 18%
Sequencer slot s (4)      Slot evaluated, or a find of the    184 each   3.8%
                          slot accepted
Union table entry e (5)   Commit that writes the entry or     89 each    3.1%
                          relinks its group
Union work registers      Next slot loaded                    181        12.3%
Union write list          Commit                              92         12.3%
========================  ==================================  =========  ========

The last column gives the share of ``clk_px`` edges in which the gate is
enabled on the reference workload (run gating-tests-1). The engine's phase
gate is enabled in 48% of them. An idle thread without a result loads nothing
and its wait count is already zero, so its clock stops. A thread's wait
counter and a bank port's wait counters load on a lost grant, so they keep
the clock of their thread and of the engine.

Revision B's loss counts run on the engine clock. A thread loses only while
it requests a bank, which is within the phase, and a loss count must count
every lost cycle. The thread's own clock runs in those cycles too, since a
requesting thread is busy, but its enable is a load condition of the
thread's registers and may be narrowed by a later change without regard to
the loss count, so the count is kept off it.

Each gate is placed at the mean place of its registers before the tree is
built (``flow/gate_places.tcl``), since the placer leaves a gate beside its
enable logic, often at one edge of its registers. The pass-through gates stay
at the root of their trunks (section 7.4).

7  Floorplan
============

7.1  Core size
--------------

The core is sized at 50% utilization, counting the macros and the standard
cells of the scan netlist, at about 1.5:1. The table derives it from the
scan netlist of the frozen RTL at the floorplan stage (run route-2).

===================================  ================
Item                                 Area
===================================  ================
Node store, 8 x 79,720 um2           0.638 mm2
Sorted indices                       0.264 mm2
Histogram                            0.058 mm2
Macros                               0.959 mm2
Standard cells of the scan netlist   0.574 mm2
Total                                1.533 mm2
Core at 50%                          3.066 mm2
===================================  ================

The core is 4,470 sites by 378 rows, 2,145.60 x 1,428.84 um (1.50:1, 3.066
mm2), which holds the total at 50.0%. The die adds a 15.36 um margin east
and west and a 15.12 um margin north and south, 2,176.32 x 1,459.08 um. The
RTL is frozen, and the outline with it; a later RTL change needs a reason
from a report, a review or a failing test.

7.2  Macro placement
--------------------

The node banks form two rows, flush with the north and south core edges. The
north row (N0 to N3) is placed unmirrored, so that its pins face south, and
the south row (N4 to N7) is mirrored about the x axis, so that its pins face
north. Bank k faces bank k + 4 across the centre band. Four macros of
416.64 um with three 60 um channels make a row 1,846.56 um long, placed flush
with the east edge. That leaves an IO column of 299.04 um at the west end.

The centre band is 1,428.84 - 2 x 191.34 = 1,046.16 um high. The sorted-index
macro is placed below the north row at the west end of the band with its
pins facing south, and the histogram above the south row with its pins facing
north. The bank ports sit in front of their macros' pins, and the sequencer,
threads and union unit in the middle of the band. The longest thread-to-bank
wire is then about 0.7 mm across and 0.5 mm down, about 1.2 mm.

The first floorplan is sketched below.

::

                north pins (IO column): clk_cfg, rst_*, roi_*, cfg_*
            +--------+--------+--------+--------+--------+
            | IO     |   N0   |   N1   |   N2   |   N3   |  pins face south
            | column +--------+--------+--------+--------+
            |        | SORT      bank ports N0..N3        |
  pt_in --> | pt 1   |                                    |
  clk_px -> | loader | sorter    sequencer, threads,  pt 2| --> pt_out
            | regs   |           union, resolve           |
            | output | HIST      bank ports N4..N7        |
            |        +--------+--------+--------+--------+
            |        |   N4   |   N5   |   N6   |   N7   |  pins face north
            +--------+--------+--------+--------+--------+
                south pins (IO column): res_*, irq_done, scan_*, test_mode

7.3  Pins
---------

No vertical routing layer crosses a macro row, so the north and south pins
sit in the IO column, and the east pins sit in the centre band. The pin count
of each edge is checked against its space below, with vertical pins on Metal2
and horizontal pins on Metal3.

=====  =====  ========  ===============  ==============
Edge   Pins   Pitch     Length needed    Length free
=====  =====  ========  ===============  ==============
North  96     2.40 um   233 um           299 um
South  29     2.40 um   72 um            299 um
West   138    2.52 um   350 um           1,459 um
East   137    2.52 um   350 um           1,046 um
=====  =====  ========  ===============  ==============

The pin order is given in the MRU Integration Notes.

7.4  Pass-through route
-----------------------

The pass-through pins are centred on mid-height on both edges, in the same
order, so that each bit runs straight across. The first stage is placed
within 150 um of the west pins and the second within 150 um of the east pins.
Between them the bus runs about 1.8 mm on Metal5 along the centre band, with
repeaters in the band. It needs 137 of the band's 2,036 Metal5 tracks.

Placement regions 110 um wide along each pin column hold the stages there.
Both stage clock gates stay in the west region beside the clock pin, so the
east stage's gated branch starts at the root of the tree and runs as one
trunk to the east column. With the east gate among its registers, the tree
builder had to reach it 2 mm from the pin and delayed the whole tree to
match (skew 153 ps, insertion 1.74 ns, run skew-2). With the gate at the
root the tree met both targets (run skew-3), and every stage register lies
within 135 um of its pin (run route-3). The 125 MHz grade holds the east
gate among its registers (section 12.3).

7.5  Routing layers
-------------------

Signals use Metal1 to Metal5, and only Metal5 crosses the macros. Over a node
macro the power straps take at most a quarter of the 398 Metal5 tracks, which
leaves about 298 for the crossbar legs to the far banks.

7.6  Spare cells
----------------

The base carries spare cells, so that revision B and any later fix of
either revision are metal-only changes that share every base layer. The
plan takes what revision B's guard and REVISION decode need once mapped onto
the spare masters, and adds room for one later fix of about the same size.
The masters are small NAND and NOR gates (with an inverted input where the
guard needs one), AOI and OAI gates, AND and OR gates, an inverter, a mux,
buffers of two drives, a scan flop with reset and the tie cells. A gate of
revision B that no spare master carries is built from spare masters (an
A21O as an A21OI and an inverter), and a flop without the inverted output
takes the spare scan flop, whose extra output stays open.

The spares are placed in four kinds of area, listed below.

====================================  ==========================================  =========
Area                                  Place                                       Cells
====================================  ==========================================  =========
Guard area                            Box of the find threads' state, address     480
                                      and trail-count registers (10th to 90th
                                      percentile), widened by 150 um, on a
                                      50 um grid of sites
Grid                                  200 um grid over the rest of the core,      124
                                      off the macros and the pin columns, four
                                      cells a site
Register port, loader, sorter,        Median place of each unit's registers       4 x 31
output
Priority chain of each bank           Median place of the logic within four       8 x 33
                                      cells ahead of the bank's pending
                                      registers
====================================  ==========================================  =========

The guard area holds twice the guard's mapped cells of each master, and
buffers for its long nets. Its masters are dealt out in turn over its 124
sites, so that each master recurs every few sites. Each unit cluster holds
two or three cells of each master, among them the NOR3 and NAND3 of the
REVISION decode beside the register port. Each chain cluster holds what
revision B's guard of one bank maps onto, with four buffers of drive 2 and
two of drive 4. Placement puts a bank's chain between the threads and the
bank's port, and on the layout of the register-port fix the chains of the
western banks lay up to 300 um outside the guard area, where revision B's
guard took spares 170 um from its nets on average and missed setup by
1.14 ns (run regfix-4).

The spares are added once the clock tree is built and repaired, by query
of the placed registers (``flow/spares.tcl``). Every other cell is locked
while they are legalized into the free sites nearest their planned places,
so the placement and the clock tree stay as they were built. Added before
legalization, with their flops on the clock, the spares took the tree to
1.89 ns insertion and 478 ps register skew (run eco-5). Their inputs are
tied low through tie cells of at most eight loads each, the flops' clock and
reset among them, and their outputs are open. Spares, tie cells and tie
nets are kept from repair and removal. A spare flop with its clock tied off
costs no clock power and leaves the tree as the builder balanced it. The
ECO then joins a used one to an existing leaf with a free sink, as the
requirements allow for revision B's flops. Spare flops stay out of the scan
chains until a change uses them.

A metal-only change cannot add an antenna diode. Forty spare diodes
(``sg13g2_antennanp``) lie among the spares. The ECO stage routes the
changed nets, checks antennas and connects a net that breaks the rules to
the nearest free spare diode before it routes that net again.

The base RTL does not change. The equivalence checker proves the routed
netlist with its spares equal to the RTL (``make equiv EQUIV_STAGE=6_final``),
and so do the sign-off command's equivalence checks. The project's checks of
unloaded cells and scan chains on the routed block name the spares by their
pattern (``spare_*``), count them apart and give the reason. The floorplan
check, which gives the utilization, does the same, but it reads the placed
block, before the spares go in. With them the routed block's cells and
macros take 51.7% of the core, the spares and their tie cells 0.35%.

Revision B's guard enters ahead of the grants, which also reach the wait
counters in the IO column, and spares of the smallest drive give it about
1.8 ns there. Setup repair in the base therefore aims at 1.8 ns of margin
on every path (``SETUP_SLACK_MARGIN``). On the paths it could not improve it
keeps what it found, and the base's worst slack stays about 1.3 ns.

7.7  Thread wait counters
-------------------------

The longest-wait register compares all twelve wait counters with its next
value in every cycle, and it stands beside the control's snapshot in the IO
column. Left free, the placer pulled the four thread counters there with it,
950 to 1,700 um from the grants that clear them (run place-2), and revision
B's loss counts, which read bit 0 of a counter, followed them. Each thread's
counter is therefore held in a box of 200 um around the mean place of the
thread's other registers in a first global placement, and the block is
placed again (``flow/thread_regions.tcl``). Where threads lie close the
boxes overlap, so they guide placement only and are dropped before the
final database.

The boxes follow the first placement, and in the gated base the second
placement moved the threads' registers 300 to 400 um away from them, so
each thread's lost-cycle gate still drives its counter over 375 to 590 um
(run rev-b-1). Revision B's ECO stage reads those nets through spare
buffers beside their gates (section 10). Holding the counters where the
threads finally stand is not done.

7.8  Load limits on the routes
------------------------------

A gate of drive 1 may carry 300 fF at the slow corner. The estimates before
detailed routing miss long nets in the crowded engine by half: one repair
buffer of drive 1 on a 1,300 um net had 194.9 fF on the global routes and
read 299.9 fF at sign-off, and 306.7 fF once revision B's route had moved
the net (run rev-b-1). A wider margin in the repair on the global routes
sized 45 gates, moved other routes, and took the register skew to 152 ps.
After detailed routing, ``flow/route_repair.tcl`` therefore extracts the
routes as sign-off does at the slow corner, sizes every logic gate of drive
1 loaded over 270 fF (90% of its limit) up to drive 2 with every other cell
locked, and routes again only the nets of the sized gates. In the gated base
it sized that one buffer and routed two nets again; the clock tree kept its
wires and its skew.

8  Power Grid
=============

The grid uses the layers below.

==========  =============  ====================================================
Layer       Direction      Use
==========  =============  ====================================================
Metal1      horizontal     Follow-pin rails on every row
Metal5      horizontal     Straps over each macro, joined to its Metal4
                           supply pins, at most a quarter of the tracks
TopMetal1   vertical       Straps over the core
TopMetal2   horizontal     Straps over the core, also the block supply pins
==========  =============  ====================================================

Strap widths and pitches are set by the grid script from the first static
IR-drop run with the workload's activity.

Decap cells (``sg13g2_decap_8`` and ``_4``) are placed in the free row space
before detailed routing, where the static drop of VDD is highest, which is
beside the bank ports and in the sequencer. The target is 40 pF, estimated at
10 fF/um2 of the cells' gate area, and took 1,510 cells and 18,291 um2 (run
route-3). Placed by the filler step instead, the same cells broke the kit's
rule M1.b, so the filler step places plain fill only.

The static IR-drop limit is 3% per rail (32.4 mV at 1.08 V) from the chip's
supply to the cells. The drops of the chip grid and of the block grid add, so
the limit is shared out: the block's own grid is held to 2% (21.6 mV) measured
from its TopMetal2 pins, and 1% (10.8 mV) is left to the chip grid above them.
The sign-off command judges the full 3%, and the block's 2% share is compared
with its figure in the run record.

9  Clock Tree and Timing
========================

9.1  clk_px tree
----------------

``clk_px`` enters on the west edge near mid-height and has one tree, with the
clock gates of section 6.5 among its sinks. The SRAM clock pins are leaves of
the register tree, balanced with their capture registers within 100 ps. An
SRAM whose capture registers are all gated (the sort and histogram memories)
takes a buffer of drive 4 beside the ungated leaf nearest in arrival,
counting about 0.5 ps a micron for the wire from there to its pin. The six
leaves nearest in that estimate are tried, and the one that the timer finds
closest is kept. Every
SRAM buffer stands beside the cell whose input net it shares, so that the
long wire to the macro loads no other leaf. The tree is sized as follows:

* The plan counted about 2,800 sinks. The scan netlist has 5,165 registers
  on clk_px and 11 SRAM clock pins (run route-2), which need five buffer
  levels at leaves of six, because 6^4 = 1,296 is too few.
* The farthest bank clock pin is about 2.5 mm from the clock pin.
* Stage delays at the slow corner give 1.35 to 1.6 ns, so the insertion target
  is 1.7 ns.
* The register skew target is 150 ps at the slow corner's extraction.

The builder balances every branch against the longest, which runs under
the clock gate whose registers lie farthest apart. The engine's phase gate
clocks registers over 1.8 mm of the centre band. A gate whose loads span
more than 700 um (5th to 95th percentile, about a third of the core width)
therefore gets a copy for each further 700 um of that span before
legalization (``flow/gate_copies.tcl``, ``GATE_COPY_SPAN``). Each copy
takes the clock, enable and test enable nets of its gate and an equal
share of its loads along the span's longer axis, and ``gate_places.tcl``
then places it at the mean of its registers. The stages from the clock
pin to the tree's first branch take the largest drive of their kind after
the tree is built, because they carry every clock edge. Repair inverters
that placement leaves driving nothing are removed before the tree. The
builder's insertion still moves by up to 0.3 ns between placements of one
netlist (run regfix-2).

The tree builder balances on wires estimated from the kit's extraction
rules. Without them it priced the long trunks about 60 ps slower than routed
and the short branches of the crowded centre band faster, and the routed
skew was 176 ps (run skew-1). Every clock level above the leaves has double
width and spacing, and clock nets are routed on Metal3 to Metal5, off the
crowded Metal2 of the thread and bank-port areas.

The builder's estimate still misses the routed tree at the slow corner's
extraction by 71 to 241 ps register by register (mean 127 ps, run skew-5),
because the error of each net is its own and grows with each long wire on
the way. On release 2.0's base the registers spread over 109 ps on the
estimate and over 173 ps routed. The latest were the east pass-through
stage, whose gate stands beside the clock pin so that its gated branch runs
2 mm east on two inverters of drive 16 with 983 and 1,191 um of wire. That
branch came out 206 ps later than estimated, against 91 ps for the earliest
register, under a union entry gate near the centre with short wires below
it. No estimate before routing, with the kit's rules, their slow copy or the
global routes, came closer than 17 ps (one standard deviation).

The tree is therefore balanced twice. The builder balances on its estimate
within 70 ps, and after detailed routing a balance step
(``flow/clock_balance.tcl``) sizes clock buffers and inverters on the
routed block as the slow corner's extraction reads it. It picks a window of
125 ps (``CLOCK_BALANCE_SKEW``) that leaves the least time outside it, over
every register and SRAM clock pin, and moves each pin outside it by one
drive step of a stage on its path, or of a stage beside one in the other
direction, keeping the step that takes most time out of the window. Leaves
in the thread and bank-port areas keep drive 2 at least, and no step may
raise a clock slew over 0.3 ns. The sized cells are legalised with all
other cells fixed, and their nets are routed again inside their global
routes, which kept each net's delay within 1 ps of the timer's estimate
before routing. A net sent through global routing again came out up to
44 ps slower. The step repeats for up to three rounds on a new extraction.
Its extraction prices each pin a few picoseconds apart from the own
check's, in either direction, so only the own check's figure is judged.
The floor of drive 2 covers the leaves of the thread and bank-port areas
that section 10 keeps free slots on. Revision B's loss counts join leaves
behind the engine's phase gate, which the step may size down to drive 1,
and such a leaf with eight sinks stays under the step's slew limit.

The levels are held as follows:

====================================  ===========================  ==========
Level                                 Figure                       Limit
====================================  ===========================  ==========
Tree builder, placement estimate      register skew                70 ps goal
Balance step, routed slow corner      register and SRAM spread     125 ps goal
Own clock check, routed slow corner   register skew                150 ps
Own clock check, routed slow corner   insertion                    1.7 ns
Own clock check, routed slow corner   SRAM pin to its registers    +-100 ps
====================================  ===========================  ==========

On release 3.1's base the step did not reach its goal, because the east
pass-through stage bound the window and no drive step moved it. Each
inverter of drive 4 at the end of its branch slows its siblings more
than it speeds itself when sized up, and the two inverters of drive 16
above them cannot grow. Two ways of placing its gate among its registers
were tried and dropped (run skew-6). Held in the east stage's region, the
gate met 125 ps at every corner, but the whole block was placed again and
revision B then needed more spare buffers than the base holds. Moved after
placement, it took the builder's insertion delay to 1.8 to 2.1 ns. On
release 4.1's base the step sized 3 stages and left a routed spread of
112.9 ps (run release-11).

The own clock check extracts the routed wires as the sign-off command's
slow corner does, with the kit's capacitance times 1.12 and the technology
LEF's via resistance. It takes each register's arrival midway between its
early and late times, as the sign-off command does, and judges the SRAM
clock pins apart from the register skew. Before run skew-4 it extracted
with the nominal rules and read 141 ps where the sign-off command read
173 ps. The sign-off command's ``clock_skew_ns`` is the largest spread over
its three corners. At the fast corner, where wires weigh more against the
cells, the east stage stands about 50 ps above the 95th percentile of the
registers, so that figure exceeds the slow corner's. On release 3.1's
base it reads 160 ps at the fast corner and 157 ps at the typical one,
where bank 2's read data registers are the earliest. The 150 ps target is
set at the slow corner's extraction, and the other corners are listed but
not balanced (MRU Design Review, section 5, finding C1).

The table gives the figures before and after the balance step:

==========================================  ==================  ==================  ==================
Figure                                      Release 2.0 base    Release 3.1 base    Release 4.1 base
==========================================  ==================  ==================  ==================
clk_px insertion, own check                 1.476 to 1.650 ns   1.503 to 1.641 ns   1.585 to 1.691 ns
clk_px register skew, own check             173 ps              138 ps              106 ps
SRAM clock pin offsets, own check           -39 to +52 ps       -36 to +52 ps       -15 to +43 ps
Sign-off arrivals, slow corner              173 ps              138.5 ps            105.9 ps
Sign-off arrivals, typical corner           165 ps              157.0 ps            117.4 ps
Sign-off arrivals, fast corner              165 ps              159.5 ps            131.6 ps
Clock stages sized by the balance step      --                  18                  3
==========================================  ==================  ==================  ==================

The release 2.0 figures are those of run skew-4 and of run release-8's
sign-off reports, the release 3.1 figures those of run release-9 and the
release 4.1 figures those of run release-11. The copies of the clock gates
shortened the branches that the balance step had to reach, and on release
4.1's base every corner's spread lies under 150 ps.

Leaves carry at most 8 sinks, the Liberty fanout limit, and at most 6 in the
thread and bank-port areas. Every leaf there keeps two free slots under the
limit for revision B (section 10).

``clk_cfg`` enters in the IO column with the register port and has a small
tree there.

9.2  Port budgets
-----------------

Port budgets are given against the mean clock arrival at the port registers.
The time left inside the block is derived below, with 0.3 ns setup
uncertainty.

=====================  ==========  =======  ======================
Interface              Clock       Budget   Left inside the block
=====================  ==========  =======  ======================
ROI stream             clk_px      4.5 ns   5.2 ns
Result stream          clk_px      4.0 ns   5.7 ns
Pass-through in        clk_px      5.5 ns   4.2 ns
Pass-through out       clk_px      5.0 ns   4.7 ns
Register port, irq     clk_cfg     12 ns    12.7 ns
=====================  ==========  =======  ======================

Port registers sit within 150 um of their pins, the pass-through stages
included (section 7.4).

9.3  Hop budget
---------------

The four hop cycles are budgeted below at the slow corner. OCV of 5% on the
uncommon part of the clock path costs at most 0.17 ns on these paths.

=====  ==============================================================  ========
Cycle  Budget                                                          Left
=====  ==============================================================  ========
1      10 - 0.3 uncertainty - 0.15 skew - 0.17 OCV - 1.5 revision-B    7.7 ns
       reserve - 0.2 address setup, for decode, arbitration, mux
       and about 1.2 mm of wire
2      10 - 0.3 - 0.1 macro-to-register skew - 6.5 access - 0.1 setup  3.0 ns
3      10 - 0.3 - 0.15 - 0.17, for the 8:1 mux and 1.2 mm of wire      9.4 ns
4      10 - 0.3 - 0.15 - 0.17, for a 12-bit compare and next-address   9.4 ns
       mux
=====  ==============================================================  ========

The revision-B reserve proved too small for the guard as built on spares.
On the release 2.0 base revision B takes 2.60 ns of cycle 1 (3.411 ns of
slack in the base, 0.811 ns in revision B, run release-7), against the
1.5 ns reserve. The reserve counted three gates of mapped logic ahead of
the priority chains. On spares the guard's gates have the smallest drive,
stand where free spares were left rather than on the path, and drive nets
of up to several hundred microns, and the loss counts read the lost cycle
far from their threads (section 7.7). Revision B still meets, because the
base kept 3.41 ns on this cycle, more than twice the reserve. The 125 MHz
grade has the guard in its RTL and keeps its own reserve (section 12.4).

9.4  Timing levels
------------------

The MRU is one flat level, timed in one run with its own parasitics. No flat
timing across a hierarchy is needed. Every timing exception in the
constraints carries its reason. The only exceptions are the maximum delays on
the crossings of section 6.2 and on the reset inputs.

10  Revision B Readiness
========================

Revision B adds a starvation guard to the bank arbiters after netlist freeze,
within at most 200 cells added or moved, with the macros, pins, clock tree
and power grid frozen. New flops join existing clock leaves and scan chains.
Revision B is built on spare cells of the base by metal alone, so both
revisions share every base layer (section 7.6). The base layout keeps these
reserves:

* Hop cycle 1 keeps at least 1.5 ns of setup slack at the slow corner.
  Revision B took 2.60 ns of it on spares, which the base's 3.41 ns
  covered (section 9.3).
* The bank-port areas stay below 60% placement density.
* At least 2 x ``NUM_THREADS`` free slots on leaves behind the engine's phase
  gate alone lie in the guard area (section 7.6), for the two-bit loss count
  of each thread.
* MAX_WAIT and the contention run exist from the first RTL, so the base
  revision's longest wait is measured before the change.

The guard follows the priority rule of section 5.3. On the contention image
revision B must hold every bank wait to 12 cycles or less.

Revision B's RTL is a patch on a copy of the base RTL. It keeps every
register of the base with its name and logic, and adds only the loss counts
and the REVISION constant of the read mux.
The next table compares the change with the reserves (run guard-1).

==============================  =================================  ==============================
Item                            Revision B                         Reserve or limit
==============================  =================================  ==============================
New flops                       8 (two per thread)                 8 free clock-leaf slots
                                                                   (2 x ``NUM_THREADS``)
Cells added (estimate)          116 to 164 (10 to 16 per bank      200 added or moved
                                port, 9 per thread with flops)
Logic added to hop cycle 1      three gates ahead of the priority  3.60 ns slack in the base,
(estimate)                      chain                              1.5 ns reserve
Longest wait, contention image  5 cycles (1,018 in the base)       12 cycles
==============================  =================================  ==============================

The cell estimate maps the changed logic alone for least area. A bank port
adds 10 cells when its priority chain is mapped again with the guard, and 16
when the guard's masking is placed ahead of the chain as it stands. The flat
synthesis of revision B has 29,604 cells against 29,455 for the base, because
synthesis also restructures logic that did not change. The slack of hop
cycle 1 in revision B is measured on the ECO database.

Every register whose next state reads a grant changes its function, because
the guard changes which requester is granted. These are 733 register bits of
the base: 264 in the bank ports (read pending, sequencer wait and bank
maximum), 228 in the threads (state, trail, trail count, address and wait
counter) and 241 in the sequencer's read and admission logic. The logic that
changes lies only ahead of the eight priority chains and in the loss counts,
so the cones behind the grants can stay as they are in the routed database.

The testbench checks the bound from both sides. On the base revision the
contention run fails unless its MAX_WAIT exceeds 12 cycles, so that the image
still starves a thread under fixed priority, and on revision B it fails if
MAX_WAIT exceeds 12 cycles. Every run reports its longest MAX_WAIT. On
revision B no run exceeds 5 cycles, so no run needs an exception (run
bench-3).

The ECO stage takes revision B into the signed-off base database by script
and lays out no part of the block again. It builds the guard at the nets
where the routed base already carries what the guard reads. Each net is found
by its function over the named registers, inputs and macro outputs, which are
compared on random patterns with the bank ports' own ports in a netlist of
the base that keeps the units apart. The nets are the following:

* each bank's sequencer request and each thread's request at the bank, where
  they enter the priority chain
* each thread's lost cycle, which its wait counter already counts; of the
  nets that carry it in either polarity with room for two more loads, the
  one driven nearest the mean place of the thread's registers, where the
  loss count stands

Where synthesis merged a thread's request into a larger gate, the gate's
input that carries the thread's bank select is masked, together with the
thread's grant at that bank. The guard then adds per bank two terms for
"no thread requests while starving" and one mask for the sequencer and each
of threads 0 to 2. Thread 3 needs no mask, because every starving thread
already outranks it. Each thread gets its loss count, whose starving flag
has four copies, one for each two banks, so that thread 1's flag, which
three guard inputs of a bank read, stays within the fanout limit. The loads of the chain
input nets move to the masked copies, except the sequencer's wait counter,
which reads the request together with the grant and must keep the unmasked
request. Before any command is written, the patched netlist is compared with
revision B's unit netlist at every register, macro input and output. The
comparison uses random patterns and, for every bank and pair of threads,
patterns in which both threads request the bank and the higher one is
starving. The equivalence checker then proves the routed database against
the revision B RTL in one run. There is no proof loop, so the stage does not
depend on patterns to converge.

Revision B also adds REVISION at offset 0x20, which reads 1 (MRU Interface,
section 4.2). Its decode of the word address and the read strobe sets bit 0
of the read data register, which reads 0 there in the base.

The stage builds every gate of the guard, the loss counts and the REVISION
decode on spare cells of the base (section 7.6), connected by metal alone.
No cell is added, removed, moved or resized, fill and decap stay as they
are, and no base cell changes its function. Each gate first takes the free
spare of its master nearest the mean place of the cells that it connects
to, shortest pairs first. Moves to other free spares and swaps between two
gates of a master then shorten the nets, the bank guards' three times over,
since they lie on cycle 1 of the find hop, until no move gains. A new net
that then spans over 150 um takes a spare buffer, since a complex gate of
the smallest drive took over 1 ns to drive such a net at the slow corner,
and further moves keep each buffer beside its gate. The loss-count flops
are spare scan flops. Each takes the thread's reset and joins a scan chain
of its clock between two flops within 300 um, so no chain end moves, ahead
of a flop whose leaf it can join. Its clock then joins that leaf, which
keeps at most 7 sinks and whose buffer lies within 100 um. The new scan link
then has no clock skew, since the ECO cannot add a delay cell, and a link
ahead of a flop on another leaf missed hold by 16 to 39 ps (run eco-5).
Where no such place is in reach, the flop joins the nearest leaf within
100 um that keeps at most 7 sinks, or 8. Only leaves behind the engine's
phase gate or one of its copies (section 9.1) alone are used, since
revision B's RTL clocks the loss counts on the engine clock (section 6.5),
and the stage stops where none is in reach.
The loss counts therefore take only spare flops within 90 um of such a leaf
with at most 6 sinks, and within 250 um of their thread's registers, so
that each count stands beside its thread's lost grant. A base net that the
guard would load past the fanout limit of 8 passes its new loads to a spare
buffer. So does a base net that a logic gate of the smallest drive already
carries over 150 um, through a spare buffer within 90 um of that gate, so
that the new loads do not slow the base's own paths on the net: each
thread's lost cycle runs from the grant logic to the wait counter over 375
to 590 um, and thread 2's nor2_1 took 1.8 ns to drive it with the loss
count's loads (run rev-b-1). A net with no spare buffer within that reach
keeps its new loads, and the stage's timing judges it. The points list
gives every spare used with its new purpose.

The search takes as a point only a net that carries its function on the
plain patterns as well as on those with cut points, since a net that
carries it only with the cut points has merged another term into it. Where
synthesis formed the sequencer's loss of a bank from the external and union
requests alone, the sequencer and its wait counter read that loss, and the
guard then adds the starving threads to it for those loads. The threads
keep the plain loss. The register read strobe of the REVISION decode
includes the synchronized ``clk_cfg`` reset, as the register port's access
does (section 6.4). These rules came with the layout of the register-port
fix (run regfix-4).

Only nets whose pins changed are routed again, on Metal2 to Metal5, and a
net that breaks the antenna rules takes a spare diode (section 7.6). Timing
is not repaired, since repair would add or resize cells. The equivalence
checker proves the routed database against revision B's RTL in one run.

11  Size
========

The plan estimated 21,000 cells before buffering and 26,000 after at 6
threads. The first synthesis at 4 threads, with the units kept apart, gave
the counts below (run place-1). The sequencer and the union unit are larger
than planned, because the window holds every neighbour candidate of four
pixels and the union unit's table holds five retirements with their linked
roots.

===========================  ======  ========
Unit                         Copies  Cells
===========================  ======  ========
Sequencer                    1       9,320
Union unit                   1       6,139
Bank ports                   8       5,217
Find threads                 4       3,139
Resolve                      1       2,449
Top level (buses, crossbar)  1       1,153
Sorter                       1       894
Loader                       1       612
Output                       1       606
Phase control                1       438
Pass-through                 1       276
Register file                1       199
Total                                30,442
===========================  ======  ========

The flat synthesis of the same RTL has 29,455 cells, 5,224 of them
registers, and every register becomes a scan flop.

12  125 MHz Grade
=================

The 125 MHz grade runs ``clk_px`` at 8.0 ns in the 100 MHz grade's outline
and pin placement, so that it takes the same place on the chip. It is a new
layout with revision B's function in its RTL. Clocks, modes, ports,
memories, ``NUM_THREADS``, scan and clock gating are those of the 100 MHz
grade, and its sign-off holds its ports, pins, pin order and outline to the
100 MHz base's routed DEF of the same build. ``clk_cfg`` stays at 25 ns and
the shift mode at 50 ns.

12.1  Sources
-------------

The grade's sources are a copy of the base RTL with revision B's patches and
then the grade's own applied (``make grade-sources``), so the sources that
the 100 MHz grade signs off do not change. The grade's patch makes REVISION
at offset 0x20 read 2 (MRU Interface, section 4.2), and the testbench's
register run expects 2 through the grade's bench patch. The starvation
guard and the loss counts are synthesized with the rest of the logic.

The layout scripts are shared with the 100 MHz grade. Every setting of the
grade is a variable whose default is the 100 MHz value, so the 100 MHz base
built by the same scripts gives the routed DEF of run release-7 byte for
byte (runs grade-1 and release-8).

12.2  SRAM read budget
----------------------

A read launches at the macro's clock pin and is captured by registers
beside or behind the macro. The table below gives each memory's read at the
slow corner against the 8.0 ns period, with the access time from the kit's
Liberty, the 5% late derate, 0.3 ns setup uncertainty and the scan flop's
setup of about 0.32 ns.

==============  =============  ==============  ================  ===============
Memory          Access         With derate     Capture path      Left at 8 ns,
                (Liberty)                      and setup         clocks balanced
==============  =============  ==============  ================  ===============
Sort, 1024x64   7.27-7.41 ns   7.74 ns         0.15 ns (two      -0.52 ns
                                               gates), 0.32 ns
Node, 512x32    6.38-6.52 ns   6.81 ns         register beside   +0.52 ns
                                               the macro, 0.32
Histogram,      5.07-5.21 ns   5.44 ns         0.32 ns and the   over 1.5 ns
256x16                                         sorter's logic
==============  =============  ==============  ================  ===============

On the routed tree the sort memory's read needs somewhat more than the
0.52 ns of the table, because the 5% derate also applies to the uncommon
parts of the two clock paths and the 96 capture registers spread around
their mean arrival. Runs grade-2 and grade-3 give 0.59 and 0.58 ns, the
routed lead less the read's slack.

Only the sort memory's read does not fit the period. The memories stay as
the requirements give them, so its clock arrives ahead of its 96 capture
registers (section 12.3). The node banks stay balanced with their read-data
registers, because their address paths are cycle 1 of the find hop
(section 12.4), which an early clock would shorten.

12.3  SRAM clock plan
---------------------

The SRAM clock pins leave the clock net before the tree is built and are
hung on it afterwards by query (section 9.1). The node banks and the
histogram memory are balanced with their capture registers within 100 ps as
in the 100 MHz grade. The sort memory gets a buffer of drive 4 on the input
net of an ungated tree buffer of any level under ``clk_px``, beside that
buffer, chosen as in section 9.1 but aimed at its capture registers' mean
arrival less a lead (``SRAM_CLOCK_LEAD`` of the grade's layout settings).
The tree builder never sees the SRAM pins, so the lead costs the register
tree nothing.

The grade holds the east pass-through stage's clock gate among its
registers, as the compact derivative does, because with the gate beside the
clock pin its 2 mm gated branch was the latest of the tree after the clock
gate copies of section 9.1 (run regfix-2). It keeps the repair inverters
that its placement leaves driving nothing, which its later repairs remove.

The read needs about 0.59 ns of lead on the routed tree (section 12.2), so
the plan takes 0.65 to 1.0 ns, and the own clock check holds the routed
offset from the capture registers' mean in that window. The upper edge keeps
the memory's input paths more than 0.9 ns of setup slack. The placement
estimate at the tree stage reads the deep register leaves about a third
faster than the routed extraction does, while the upper tree levels differ
less, and the query can only take a tree buffer within 500 um of the pin.
The grade asks 0.6 ns and gets the input net of ``clkbuf_leaf_3_clk_px``,
0.75 ns routed (run grade-3). Asking 0.7 or 0.9 ns gave the same net, and
twice the reach took the root net, 1.13 ns, which raised the register skew
to 156 ps (run grade-3). On release 4.1's layout the query took a net that
gives 667 ps of lead on the routed tree, and the sign-off command's worst
setup slack is +0.085 ns on the same read (run release-11).

The lead moves time from the sort memory's input paths to its read. Its
address, data, mask and enable paths lose the lead at the slow corner and
gain it in hold. At the read-data side the SRAM launches early, so hold
into its capture registers loses the lead, which the fast corner's access
time of 2.64 to 2.80 ns covers. The own path groups of run grade-3 give the
figures below. The sign-off command's worst slacks of the whole block in
that run are +0.161 ns setup and +0.058 ns hold.

=====================================  ===============  ===============
Figure (run grade-3)                   Slow corner      Fast corner
=====================================  ===============  ===============
Sort memory clock against its          -748 ps          --
capture registers (own clock check)
Sort memory read data, worst setup     +0.167 ns        +4.976 ns
Sort memory read data, worst hold      +6.281 ns        +2.171 ns
Sort memory inputs, worst setup        +1.062 ns        +4.887 ns
Sort memory inputs, worst hold         +0.335 ns        +0.177 ns
=====================================  ===============  ===============

12.4  Hop cycle 1
-----------------

At 8 ns, cycle 1 of the find hop holds the guard as synthesized logic ahead
of the priority chains. Its budget at the slow corner is 8 - 0.3
uncertainty - 0.15 skew - 0.17 OCV - 0.2 address setup - 0.3 reserve =
6.88 ns for decode, guard, arbitration, address mux and about 1.2 mm of
wire. The 0.2 ns setup holds for the address pins. The enable pins take
more, and their paths are judged by the own hop check with the rest. The
reserve covers synthesized logic for the grade's own later changes. A
metal-only change on spare cells has only the routed slack, and a spare
gate of the smallest drive took over 1 ns on a net of 150 um in revision B
(section 10). The routed grade keeps 1.356 ns of setup slack on this cycle
(own hop check, run grade-3), and the loss counts and wait counters, which
the grants reach in the same cycle, keep at least 1.2 ns.

12.5  Port budgets
------------------

The port budgets stay in nanoseconds as at 100 MHz, because the neighbours'
delays and wires do not get faster. The time left inside the block shrinks
by 2 ns on every ``clk_px`` interface, as below.

=====================  =======  ====================  ====================
Interface              Budget   Left inside, 100 MHz  Left inside, 125 MHz
=====================  =======  ====================  ====================
ROI stream             4.5 ns   5.2 ns                3.2 ns
Result stream          4.0 ns   5.7 ns                3.7 ns
Pass-through in        5.5 ns   4.2 ns                2.2 ns
Pass-through out       5.0 ns   4.7 ns                2.7 ns
Register port, irq     12 ns    12.7 ns               12.7 ns
=====================  =======  ====================  ====================

The port registers, pass-through stages included, stay within 150 um of
their pins (section 7.4), and the floorplan check holds the placed grade to
it.

12.6  Repair margins and spares
-------------------------------

The 100 MHz base keeps 1.8 ns of setup margin for revision B's guard on
spares. The grade has the guard in its RTL, so setup repair keeps only the
spread between the estimates that repair sees and the routed extraction,
and room for the grade's own later changes. Setup repair aims at 0.3 ns
(``SETUP_SLACK_MARGIN``). Where repair cannot reach the margin it keeps
what it finds: in run grade-3 it ended at global route with 0.13 ns of
worst slack on the sort memory's read, and the sign-off command read
+0.161 ns on the routed block. Hold keeps the 100 MHz margin of 0.1 ns,
which the fast-corner hold into SRAM data needs. The grade carries spare
cells placed as in section 7.6 (724 cells, run grade-3), so that its own
later fixes can be metal-only changes.

12.7  Thread wait counters
--------------------------

The grade keeps revision B's longest-wait compare. In the grade's layout the
placer puts each thread's wait counter 814 to 1,109 um from the mean place
of its thread's other registers, in the IO column west of the sort memory,
without the placement boxes of section 7.7 (run grade-3). A counter is tied
to its thread only by the thread's gated clock and the clear, while each of
its sixteen bits feeds a gate of the compare beside ``max_wait``. The placer
pulls on a net with the same force whatever its length, so the compare
wins, and the whole longest-wait group, the bank ports' wait registers
included, settles in the IO column, the least filled part of the core (run
wait-1). With the compare cut in a trial the counters still floated 739 to
1,154 um away, which fits the copies of the longest-wait register beside
each thread leaving them 756 to 1,113 um away (run grade-2).

The boxes of section 7.7, or a weight of 24, 32 or 64 on each thread's
gated clock in global placement, brought the counters within 104 to 352 um
with no loss of routed setup slack. The grade's clock tree meets its targets
only on some placement seeds, with or without them. The flow's seed passes
without the weight and fails with it, and three other seeds fail without it
(run wait-1). The grade therefore places the counters without boxes or
weights. A fixed box in the centre band had raised the register skew to
197 ps (run grade-2). The counters' paths keep at least 1.2 ns of setup
slack at 8 ns, so the distance costs no timing, but it is not the intended
place.

12.8  Drop-in
-------------

The sign-off command's frozen check holds the grade's ports, pins, pin order
and outline to the 100 MHz base's routed DEF of the same build. Release 2.0's
own outline and pins are kept in ``tests/drop_in/release2_pins.def``,
written by ``scripts/pins_def.py`` from the routed base DEF of run release-7,
and ``make grade-drop-in`` holds the grade's DEF to it with internal net
names left out, so a change to the shared pin scripts cannot move both
builds unseen. The checks cover pin names, directions, layers, shapes and
places, the supply pins and the die area. They do not cover the abstract's
obstructions or the timing views, which the integration notes give.

13  Compact Derivative
======================

The compact derivative (level ``mru_compact``) takes the block to a second
SoC at the 100 MHz pixel rate, in a slot of at most 2,381,000 um2 of die,
three quarters of the base's. It is a new layout of the 125 MHz grade's
function. Clocks, modes, ports and their budgets, memories,
``NUM_THREADS`` = 4, scan and clock gating are those of sections 1 to 6,
with ``clk_px`` at 10 ns and the 100 MHz constraints. The 100 MHz base,
revision B and the 125 MHz grade do not change, and are signed off beside
it.

13.1  Sources
-------------

The derivative's sources are a copy of the base RTL with revision B's
patches, the grade's and then the derivative's own applied
(``make compact-sources``). The derivative's patch makes REVISION at offset
0x20 read 3 (MRU Interface, section 4.2), and its bench patch makes the
register run expect 3. The starvation guard and the loss counts are
synthesized with the rest of the logic, as in the grade.

The layout scripts are shared with the other levels. Every setting of the
derivative is a variable in ``flow/config_compact.mk`` whose default is the
100 MHz value, so the base and the grade built by the same scripts keep
their routed DEFs.

13.2  Outline
-------------

The die is sized from the slot, and the core follows with the base's
margins. The table derives the starting utilization as section 7.1 does,
from the macros and the standard cells of the base's scan netlist.

======================================  ================
Item                                    Value
======================================  ================
Die, at most                            2,381,000 um2
Die, 1,966.08 x 1,209.60 um (1.63:1)    2,378,170 um2
Core, 1,935.36 x 1,179.36 um            2.282 mm2
Macros                                  0.959 mm2
Standard cells of the scan netlist      0.574 mm2
Starting utilization                    67.2%
Core outside the macros                 1.323 mm2
Standard-cell density there             43.4%
======================================  ================

The core is 4,032 sites by 312 rows. The die adds a 15.36 um margin east
and west and a 15.12 um margin north and south, as in the base. Against
the base the cells stand 1.6 times as dense outside the macros (27% there),
so the global placer's target density is 0.55 (``PLACE_DENSITY``, 0.42 in
the base). The floorplan check holds the derivative's placed block to
67.2% within 5 points, and its core aspect to 1.55 to 1.70, while the base
and the grade stay at 50% and 1.4 to 1.6.

13.3  Macro placement
---------------------

The macros keep the base's arrangement of section 7.2. The node banks form
two rows flush with the north and south core edges, pins facing the centre
band, and bank k faces bank k + 4. With 40 um channels a row is 1,786.56 um
long, flush with the east edge, which leaves an IO column of 148.80 um at
the west end. The centre band is 1,179.36 - 2 x 191.34 = 796.68 um high,
against 1,046.16 um in the base.

The sort memory stands below the north row and the histogram memory above
the south row at the west end of the band, pins facing each other. With the
base's bank-port strips of 130 um the two memories' pins would lie 63 um
apart, too little for the sorter. The strips are 100 um
(``BANK_PORT_STRIP``), which leaves 123.25 um between the sort memory's
pins at y = 566.68 um and the histogram's at 443.43 um (die coordinates).
The strips hold the bank ports at under 60% density (section 10), checked
on the placed block. The channels take no logic (soft blockages, as in the
base), and carry only power and the routes of the macro edges.

Another arrangement, with the histogram beside the sort memory, would free
the sorter's gap but put the histogram 700 um east of the loader that
writes it in every cycle, and take the band's east half from the threads.
It was not tried.

13.4  Pins
----------

No vertical layer crosses a bank row, so the north and south pins sit in the
IO column, as in the base. At the base's 2.4 um pitch the 96 north pins
need 230 um, more than the column's 148.80 um (design review, finding D1).
The north pins therefore stand every third Metal2 track, at 1.44 um, which
leaves two free tracks between pins for their wires into the column. The
table below gives each edge's pins against the length free for them.

=====  =====  ========  ===============  =============================
Edge   Pins   Pitch     Length needed    Length free
=====  =====  ========  ===============  =============================
North  96     1.44 um   138.2 um         148.80 um (IO column)
South  29     2.40 um   69.6 um          148.80 um (IO column)
West   138    2.52 um   344.5 um         1,209.60 um
East   137    2.52 um   344.5 um         796.68 um (centre band)
=====  =====  ========  ===============  =============================

The north slots are centred on the IO column at x = 89.76 um, and the west
and east columns on mid-height at y = 604.80 um, in the base's pin order
(``flow/pin_order_compact.tsv``). The column's wires to the north pins take
96 of its 310 Metal2 tracks, and to the south pins 29 more.

13.5  Pass-through route
------------------------

The pass-through pins span y = 432.18 to 777.42 um on both edges. Straight
across, the 84 upper bits lie level with the sort memory (y = 566.68 to
903.14 um) and cross it on Metal5 for 784 um, the middle 48 bits run
through the sorter's gap, and the 5 lowest lie level with the histogram
and cross it on Metal5. Over the sort memory the supply straps take at most
a quarter of the 801 Metal5 tracks, which leaves about 600. The bank ports
of N0 and N1 stand in the strip above the sort memory and that of N4 below
the histogram, so the crossbar's legs from the threads in the band's east
half to those ports run along the strips or over the two memories on
Metal5 as well. The plan's review counts about 220 such crossbar nets, so
with the 84 bits about 300 of the 600 tracks may be needed (design review,
finding D8). No repeater stands over a macro, so the
longest unbuffered stretch is the sort memory's 784 um, which the router
and repair buffer in the band east of it. The stages stay within 150 um of
their pins (section 7.4), held by the same placement regions.

On the routed derivative of run compact-4, 73 nets run more than 50 um on
Metal5 across the sort memory, 17 of them stage nets of the pass-through
by name (a count of the routed DEF's Metal5 segments over the macro). Where
the other bits run was not traced. Global routing ended without overflow.

13.6  Power grid
----------------

The grid is that of section 8, on the derivative's outline, with TopMetal2
supply straps fed at both ends. The static IR-drop limit stays 3% per rail,
shared as 2% for the block's grid from its TopMetal2 pins and 1% for the chip
grid. The derivative's cells stand 1.6 times as dense, so its drop is
expected higher than the base's 0.08%, still far inside the share.

13.7  Clock plan
----------------

``clk_px`` enters on the west edge at mid-height and has one tree, built and
balanced as in section 9.1, with the SRAM clock pins as leaves of the
register tree. Two lessons of the other levels hold from placement on.

* The east pass-through stage's clock gate is held in the east stage's
  placement region among its registers (``PASSTHRU_GATES_WITH_STAGES``),
  so no gated branch crosses the block. In the base the gate beside the
  clock pin gave a 2 mm gated branch that set the typical and fast corner
  spreads (section 9.1). Held with its stage, it gave 125 ps at every
  corner on the base (run skew-6).
* Each thread's wait counter is held in a box of 200 um around its
  thread's registers during the second global placement (section 7.7).
  The four threads stand within 100 um of each other, so the boxes overlap,
  and they are dropped before legalization, which moves each counter only
  to the nearest free site (``THREAD_REGIONS_DROP``). The counters then
  stand 92 to 190 um from their threads' registers (run compact-4). No
  other cell enters a box, so their union leaves a hole of about 220 x
  320 um in the centre band. Boxes of 80 um closed the hole and brought the
  counters within 84 um, but the placement gave the tree builder a slower
  topology, and the insertion missed its target (run compact-2).

The targets are insertion at most 1.7 ns at the slow corner, register skew
under 150 ps at the slow, typical and fast corners, and each SRAM clock pin
within 100 ps of its capture registers. The own clock check runs at each
corner for this level, with the corner's libraries and extraction rules.
The balance step aims at 125 ps at the slow corner, as in the base.

The tree builder balances without regard to timing, and can leave a small
drive on the trunk between ``clk_px`` and its first branch, which every
clock pin passes. In one placement an inverter of drive 4 drove 1,117 um
there (run compact-3). The stages of that trunk therefore take the largest
drive of their kind once the tree is built (``CLOCK_TRUNK_SIZING``), which
shortens every insertion alike and leaves the skew as built. Timing-driven
placement also leaves a few rebuffering inverters that drive nothing. They
are removed before the tree is built (``DROP_UNLOADED``), so that the
placement stays as legalized. Removed before legalization they moved the
placement, and the tree's insertion rose to 1.837 ns (run compact-3).

13.8  Margins and spares
------------------------

Hop cycle 1 keeps the base's reserve of 1.5 ns at the slow corner, because
a later metal-only fix in the arbiters lands on that cycle (revision B's
guard on spares took 2.6 ns of it). The setup repair margin is derived from
that reserve. At 8 ns the grade's routed hop cycle 1 kept 1.356 ns of slack
(section 12.4), so the same logic at 10 ns has about 3.36 ns, more than the
reserve and the 0.3 ns spread between the repair's estimates and the routed
extraction. Setup repair therefore keeps only that spread, 0.3 ns
(``SETUP_SLACK_MARGIN``), against 1.8 ns in the base, whose margin bought
the reserve for the unguarded RTL at about 5,200 um2 of cells. The own hop
check holds the routed derivative to the 1.5 ns reserve. Hold keeps the
margin of 0.1 ns.

Spare cells are placed by the rules of section 7.6 by query of the placed
registers, so the derivative's later fixes can be metal-only changes. The
routed figures are given in section 13.9.

13.9  Results
-------------

The derivative's targets are given below against the routed block of run
compact-4 (release 4.0) and of run release-11 (release 4.1), by the own
checks and the sign-off command.

======================================  ====================  ==================  ==================
Target                                  Limit                 Run compact-4       Run release-11
======================================  ====================  ==================  ==================
Die area                                <= 2,381,000 um2      2,378,170 um2       2,378,170 um2
Starting utilization (placed)           67.2% +- 5 points     67.8%               67.7%
clk_px insertion, slow                  <= 1.7 ns             1.450 to 1.583 ns   1.540 to 1.662 ns
Register skew, slow, typical, fast      < 150 ps each         132, 104, 96 ps     122, 124, 131 ps
SRAM clock pins to capture registers    within 100 ps         -27 to +35 ps       -13 to +49 ps
Hop cycle 1 setup slack, slow           >= 1.5 ns             2.757 ns            2.321 ns
Setup slack, slow; hold slack, fast     >= 0                  +1.278, +0.072 ns   +1.311, +0.041 ns
Static IR drop, worst rail              3%, block 2%          0.083%              0.102%
Power, reference workload               <= 26.0 mW            20.40 mW            20.15 mW
Reference workload                      <= 42,000 cycles      32,839 cycles       32,839 cycles
Contention ROI, longest wait            <= 12 cycles          5 cycles            5 cycles
Spare cells, free leaf slots            section 7.6, >= 8     676, 330            936, 472
======================================  ====================  ==================  ==================

In run release-11 the spares are 936 cells and 315 tie cells, with the
chain clusters of section 7.6, legalized at most 58.6 um from their planned
places. Routed with its clock tree, repair buffers, spares and decap cells,
the block fills 69.1% of the core by the sign-off command's count. In run
compact-4 the spares were 676 cells and 219 tie cells and the block filled
68.9%.
