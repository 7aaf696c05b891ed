======================================
synth-0: first synthesis, thread count
======================================

The full RTL was synthesized at the slow corner with the functional
constraints, once for each find-thread count from 4 to 8, with registers kept
by name and count. The count below is the synthesized netlist's cells, port
buffers and ties aside. The run used the working tree of commit 587ff27
before its reset-clock change, which adds no cells.

The cell counts by thread count are listed below.

===========  =======
NUM_THREADS  Cells
===========  =======
4            29,356
5            31,680
6            32,635
7            33,752
8            33,849
===========  =======

Four threads come nearest the planned 30,000 cells, so NUM_THREADS is 4. The
threads are a small part of the block (about 780 cells each). The sequencer
(9,300) and the union unit (6,100) dominate, because the window of four
pixels in flight holds every neighbour candidate and the union unit's table
holds five retirements with their linked roots. The reference model gave
almost the same union-find cycle count at 4 and 6 threads (14,233 against
14,232), because finds are few after neighbour pruning, and bench-1 confirms
it on the RTL.
