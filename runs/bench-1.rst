====================================
bench-1: first full bench on the RTL
====================================

All eleven bench runs were run by the sign-off command (``--only
lock,design,bench``) in Verilator on the full RTL with NUM_THREADS = 4 and
WINDOW = 4, and all passed in 27 s.

The first run of this bench failed ``reset_both`` from a random start state:
``roi_ready`` was high while ``rst_px_n`` was asserted. The phase units sit
behind clock gates whose enables come from flops in reset. When the
synchronized reset was low from power-up, no reset edge reached those flops
and no clock either, so they kept their random state in simulation. The
gates now also open while the clk_px reset is asserted, and the run passes.

The figures below are from this run.

=======================  ==========  =====================================
Run                      Figure      Note
=======================  ==========  =====================================
workload                 32,853      ``FIGURE cycles``, limit 36,000
contention               9           ``FIGURE contention_max_wait``
flat                     26,010      cycles, no limit
=======================  ==========  =====================================

With six threads the workload took 32,739 cycles, so the thread count costs
0.3%. The contention image gives a longer wait than the workload in the
model, but not on the RTL (9 against 12 on the workload): it does not yet
stress one bank as intended.
