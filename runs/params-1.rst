==============================================
params-1: workload cycles over the parameters
==============================================

The specification gave the cycle bound for 4 and 6 threads only, and left
open which bound 5, 7 and 8 threads carry and which windows meet it. This run
measured the reference workload at every legal pair of ``NUM_THREADS`` (4 to
8) and ``WINDOW`` (1 to 8), on the base RTL and on revision B's RTL, at
commit f74598b::

    make parameter-cycles
    make parameter-cycles PARAMETER_RTL=build/eco/rtl PARAMETER_OUT=build/parameters-eco

Each point runs the locked testbench's ``workload`` test in the simulator on
a copy of the RTL whose top-level defaults are changed, and records the
``FIGURE cycles`` line and the bench's verdict. The bench applies 42,000
cycles below 6 threads and 36,000 from 6 threads on, which is the rule that
the specification now states.

The table below gives the base RTL's cycles. A bench that missed its bound
is marked with an asterisk.

=======  ========  ========  ======  ======  ======  ======  ======  ======
Threads  W 1       W 2       W 3     W 4     W 5     W 6     W 7     W 8
=======  ========  ========  ======  ======  ======  ======  ======  ======
4        61,173 *  41,936    35,637  32,853  31,603  30,686  29,921  29,411
5        61,173 *  41,936    35,608  32,749  31,477  30,469  29,746  29,218
6        61,173 *  41,936 *  35,572  32,739  31,470  30,448  29,769  29,117
7        61,173 *  41,936 *  35,572  32,739  31,445  30,468  29,729  29,104
8        61,173 *  41,936 *  35,572  32,739  31,446  30,454  29,714  29,050
=======  ========  ========  ======  ======  ======  ======  ======  ======

The table below gives revision B's cycles, which the grade and the compact
derivative share.

=======  ========  ========  ======  ======  ======  ======  ======  ======
Threads  W 1       W 2       W 3     W 4     W 5     W 6     W 7     W 8
=======  ========  ========  ======  ======  ======  ======  ======  ======
4        61,173 *  41,936    35,614  32,839  31,579  30,598  29,936  29,331
5        61,173 *  41,936    35,616  32,755  31,457  30,439  29,723  29,140
6        61,173 *  41,936 *  35,587  32,723  31,453  30,398  29,687  29,011
7        61,173 *  41,936 *  35,587  32,723  31,422  30,396  29,672  28,976
8        61,173 *  41,936 *  35,587  32,723  31,421  30,393  29,701  28,981
=======  ========  ========  ======  ======  ======  ======  ======  ======

With one pixel in flight union-find serializes, and the job takes 61,173
cycles whatever the thread count. With two, the threads again do not matter.
From three on, more threads and a wider window both shorten the job, and
every point of ``WINDOW`` 3 to 8 meets the bound of its thread count. In
every run the only bench error was the cycle bound, so the results equalled
the reference at every point.

Not checked: the MAX_WAIT values of section 5.3 at other parameters than 4
and 4, and the contention ROI at other parameters.
