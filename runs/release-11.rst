..
   ==========================================================================
   release-11.rst    Release run of release 4.1
   ==========================================================================

==============================
release-11: release run of 4.1
==============================

Release 4.1 carries the register-port fix in every level, with new layouts
of the base, the grade and the derivative and revision B built again on the
new base. This run built every level from a fresh clone of commit d530027,
the design files of release 4.1, with an empty build folder and an empty
home folder, on 8 layout threads::

    make signoff SIGNOFF_ARGS=--release

It took 98 minutes and exited 0, so every own script passed. The views of
all four levels were then built and read back
(``make views views-check views-eco views-eco-check grade-views
grade-views-check compact-views compact-views-check``), the grade's drop-in
check and both pin-order checks passed, and the pictures were drawn, 105
minutes in all. The grade's picture was drawn afterwards with the grade's
settings (``make picture`` in its flow folder). A dry run of the landing
checks on a clean clone of the same commit ran beside it and passed.

A first release run from a clean clone of commit ae6cf84 gave SIGNOFF PASS
for all four levels, but ``make signoff`` exited 2: revision B's own
equivalence check stopped in its netlist script, which required a clock
gate copy to take the same clock net as its original, while after the
clock tree the two hang on different leaves of one tree::

    write_netlist: u_gate_engine.u_cell_copy_1 takes another CLK net than u_gate_engine.u_cell

Commit d530027 traces the three inputs through buffers and inverter pairs,
and revision B's routed database of that run was then proved equal to its
RTL. The layouts of both runs are the same.

1 Verdicts
==========

The sign-off command's last lines::

    SIGNOFF PASS mru: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS mru_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mru125: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mru_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Layouts
=========

The routed DEFs of this run equal those of the first release run and of
the working build in which the figures were recorded (``runs/signoff.csv``),
byte for byte.

=============  ==============  ==============  ==============
Level          Working build   First run       Run release-11
=============  ==============  ==============  ==============
Base           d7ab12bd        d7ab12bd        d7ab12bd
Revision B     b42f0162        b42f0162        b42f0162
125 MHz grade  c917c85b        c917c85b        c917c85b
Compact        5ef08581        5ef08581        5ef08581
=============  ==============  ==============  ==============

3 Figures
=========

The sign-off command's main figures of each level are listed below. The
size check counts cells with buffers and tie cells aside, against 45,000
(1.5 times the 30,000 planned cells).

====================  ===========  ===========  ===========  ===========
Figure                Base         Revision B   Grade        Compact
====================  ===========  ===========  ===========  ===========
Setup slack, slow     +1.356 ns    +0.028 ns    +0.085 ns    +1.311 ns
Hold slack, fast      +0.082 ns    +0.082 ns    +0.056 ns    +0.041 ns
Shift setup, slow     +5.997 ns    +5.740 ns    +4.871 ns    +5.465 ns
Power, workload       20.943 mW    21.003 mW    26.028 mW    20.146 mW
IR drop, worst rail   0.070%       0.071%       0.089%       0.102%
clock_skew_ns         0.132        0.132        0.123        0.131
Size check, cells     26,656       26,789       26,970       26,909
Synthesized cells     28,561       28,760       28,850       28,783
Mutants, control      96.7, 80.0%  96.7, 80.0%  96.7, 80.0%  96.7, 80.0%
====================  ===========  ===========  ===========  ===========

The own checks gave the figures below at the slow corner. The derivative's
register skew is also 124 ps at the typical and 131 ps at the fast corner.

====================  ===========  ===========  ===========  ===========
Own check             Base         Revision B   Grade        Compact
====================  ===========  ===========  ===========  ===========
clk_px insertion      1.585-1.691  --           1.526-1.648  1.540-1.662
Register skew         106 ps       --           123 ps       122 ps
Hop cycle 1 slack     2.286 ns     0.115 ns     1.047 ns     2.321 ns
Spares, tie cells     1,000, 318   201 used     1,008, 338   936, 315
====================  ===========  ===========  ===========  ===========

Revision B's ECO report counts 0 new, reused, resized, moved or removed
cells and 201 spares connected, with its frozen check passed.

4 Not run
=========

The typical and fast corners of the base's and the grade's own clock check
were not run, since only the derivative's configuration asks for them. The
sign-off command's arrivals give the base 117 and 132 ps and the grade 116
and 116 ps there.
