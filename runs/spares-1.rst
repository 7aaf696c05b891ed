=====================================================
spares-1: the base with spares and revision B on them
=====================================================

The run built both revisions of release 1.2 from a fresh clone of commit
08f7ac2, with an empty build folder and an empty HOME, on 8 threads, by
``make signoff SIGNOFF_ARGS=--record``. It wrote the rows of
``runs/signoff.csv`` for both revisions. Release 1.1 was rebuilt to GDS in
another clone at commit f19fcf6 in the same session, for its own clock and
floorplan checks, which its run records do not give in full. Its sign-off
figures are those of run release-4.

1 Base
======

The sign-off command gave SIGNOFF PASS for the base (29 checks passed;
frozen, rebuilt, levels and faults not applicable, and record not judged,
since the run wrote it). Every own script passed: the clock tree, the
layers over the macros, hop cycle 1 (3.235 ns against the 1.5 ns reserve),
the interface path groups, the cells that drive nothing (none of 37,177
logic cells, and 728 spare cells counted apart), the scan shift through all
eight chains (5,224 flops, 32 spare flops left out) and the four-state run.
The routed base DEF is equal, byte for byte, to that of the main build of
the same inputs, which make had rebuilt stage by stage. On that build,
``make equiv EQUIV_STAGE=6_final`` proved the routed netlist with its spares
equal to the RTL, and the sign-off command's equivalence and RTL checks
passed on it here.

The table compares the base with release 1.1.

======================================  =====================  =====================
Figure                                  Release 1.1            Release 1.2 base
======================================  =====================  =====================
Setup slack, func, slow                 +1.306 ns              +1.281 ns
Hold slack, fast                        +0.044 ns              +0.076 ns
Setup slack, shift, slow                +5.855 ns              +6.023 ns
``clk_px`` insertion (sign-off)         1.573 ns               1.582 ns
Register skew (sign-off)                125 ps                 127 ps
Insertion range, own check              1.459 to 1.570 ns      1.483 to 1.605 ns
Register skew, own check                111 ps                 122 ps
Leaves by sinks (1 to 6)                15, 72, 111, 428,      the same
                                        538, 55
Hop cycle 1 slack                       3.214 ns               3.235 ns
Placed cells                            36,240                 37,906
Standard-cell area                      609,515 um2            625,455 um2
Utilization (sign-off)                  51.17%                 51.69%
Power, reference workload               33.48 mW               33.51 mW
Static IR drop                          0.118%                 0.118%
======================================  =====================  =====================

The clock tree has the same leaves as release 1.1, since the spares go in
after it. The standard-cell area grew by 15,940 um2, of which 10,692 um2
are the spares and their tie cells and the rest comes from setup repair,
which now aims at 1.8 ns of margin. Power rose by 0.03 mW.

2 Spares
========

The stage placed 728 spares and 276 tie cells, 10,692 um2 in all (0.35% of
the core). No spare moved more than 19.1 um in legalization. The table
gives them by master, with the share that revision B uses.

==================  ======  ==========  ============  ======
Master              Placed  Area (um2)  Revision B    Left
==================  ======  ==========  ============  ======
a21oi_1             44      399.2       12            32
a22oi_1             60      653.2       16            44
and2_1              91      825.6       31            60
antennanp           40      217.7       0             40
buf_2               60      544.3       19            41
buf_4               36      522.5       10            26
inv_1               41      223.2       4             37
mux2_1              20      362.9       0             20
nand2_1             42      304.8       8             34
nand2b_1            20      181.4       2             18
nand3_1             8       72.6        1             7
nand3b_1            40      508.0       16            24
nor2_1              43      312.1       8             35
nor2b_1             77      698.5       21            56
nor3_1              8       72.6        1             7
o21ai_1             24      217.7       0             24
or2_1               34      308.4       4             30
sdfrbp_1            32      2,206.3     8             24
tiehi, tielo        4, 4    58.1        0             8
Tie cells (tielo)   276     2,003.1     --            --
==================  ======  ==========  ============  ======

By area, 480 spares (5,487 um2) lie in the guard area, 124 (1,635 um2) on
the grid and 124 (1,568 um2) in the four unit clusters. Revision B used
161 of the 688 spares that have outputs. Every master keeps at least as
many free spares as revision B used, so a later fix of the same size finds
room by count. The NAND3B keeps the least, 24 against the 16 used.

3 Revision B
============

The ECO stage found the points of run eco-3 again, built the guard and the
REVISION decode on spares, and gave a netlist equal to revision B's unit
netlist on 7,168 patterns before it wrote any command. It connected 161
spares: 119 gates of the guard, 5 of the REVISION decode, 8 loss-count flops
and 29 buffers on nets of over 150 um. It added, removed, moved and resized
no cell and rerouted 451 nets by the sign-off command's count, none above
Metal5. No net broke the antenna rules, so no spare diode was used. The
equivalence checker proved the routed database equal to revision B's RTL in
one run (``make eco-equiv``). The sign-off command gave SIGNOFF PASS for
revision B (30 checks passed, frozen with ``base_layers`` among them, and
its goals: contention wait 5 cycles, cells added and moved 0). Revision B's
six own checks and its ECO report passed.

Each loss-count flop went into a chain ahead of a flop on a leaf that it
could join, and took that leaf (2 to 5 sinks after it, 5 to 94 um from the
leaf buffer by the ECO report). The points list gives every spare with its
purpose (``build/eco/points/points.txt``).

======================================  =====================  =====================
Figure                                  Release 1.1, B         Release 1.2, B
======================================  =====================  =====================
Setup slack, func, slow                 +0.232 ns              +0.165 ns
Hold slack, fast                        +0.044 ns              +0.076 ns
Hop cycle 1 slack (base in brackets)    2.259 ns (3.214 ns)    1.941 ns (3.235 ns)
Register skew (sign-off)                124 ps                 127 ps
Power, reference workload               33.53 mW               33.58 mW
Static IR drop                          0.117%                 0.118%
Cells added and moved                   139 + 0                0 + 0
Spares connected                        --                     161
======================================  =====================  =====================

The guard takes 1.29 ns of hop cycle 1, within the 1.5 ns reserve. The
worst setup path of revision B runs from thread 3's address through bank
4's guard (the AOI22 that finds neither thread 2 nor 3 requesting while
starving, its buffer and the sequencer mask) into the base's priority chain and on to
thread 3's wait counter in the IO column::

    1     5.1917  0.1691  0.2501   4.0195 ^ spare_g24_a22oi_1_0/Y (sg13g2_a22oi_1)
    3    61.6904  0.2046  0.3101   4.3296 ^ spare_g24_buf_2_3/X (sg13g2_buf_2)
    2    21.7670  0.3456  0.4109   4.7404 v spare_g0_nand3b_1_1/Y (sg13g2_nand3b_1)
    3    83.9034  0.8439  0.8399   7.5980 ^ _29142_/Y (sg13g2_nor3_2)
    3   121.0868  1.5455  1.4703   9.0684 ^ _46524_/Y (sg13g2_nor2b_1)
                                  10.6808   data arrival time
                                   0.1651   slack (MET)

The guard's three cells take 0.97 ns of it. The last 5 ns are the base's
wait-counter logic, whose NOR2B of drive 1 drives 121 fF to the IO column
in 1.47 ns. The worst hold path is the base's, from the loader into bank
1's SRAM data input (+0.076 ns at the fast corner), as in the base.

The flow's own extraction read revision B's setup at +0.728 ns, 0.56 ns
above the sign-off command, which prices the wires of the long guard nets
higher.

4 Not checked
=============

The floorplan check, which gives the utilization and names the spares,
reads the placed block, before the spares go in, so the utilization with
spares is the sign-off command's. No spare diode was needed, so the
stage's path that connects one was not run on a real violation.
