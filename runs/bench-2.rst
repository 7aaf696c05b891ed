=====================================
bench-2: contention image that stalls
=====================================

The contention image of bench-1 gave MAX_WAIT 9 on the RTL, below the
reference workload's 12, so it showed no starvation for revision B to
remove. The cause is in the pipeline: a find that waits at a bank blocks
its window slot, so the window fills within a few pixels and the bank
frees up. Images built from vertical chains of bank-0 nodes therefore
stayed between 15 and 27 cycles.

A path-compression write blocks nothing, so it can be held as long as the
bank stays busy. The new image loads bank 0's nodes (even rows, x mod 4 = 0)
as isolated roots and, on every fourth row of two bands, links two bank-0
words at each pixel beside them, so sequencer reads and union writes hold
bank 0 in every cycle of a band. A few pixels just before each band finish
two-hop finds into short chains, and the compression write into bank 0 then
waits out the band.

The whole bench ran in Verilator through the sign-off command on commit
a926219, and the mutant draw was repeated.

==========================  ==========  ==========
Figure                      bench-1     bench-2
==========================  ==========  ==========
contention_max_wait         9           1,018
contention job cycles       32,449      31,632
workload cycles             32,853      32,853
mutants, all (bar 26)       25 of 30    29 of 30
==========================  ==========  ==========

The wait depends on exact cycle timing: with one band, one trigger pixel
more or less moved it between about 5 and 1,900 cycles. Two bands with
their own triggers both hold a write (1,018 and 880 cycles), but a change
to the engine's schedule can still lose one of them.
