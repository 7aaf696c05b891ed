..
   ==========================================================================
   regfix-2.rst    Clock trees of the new layouts after the register fix
   ==========================================================================

======================================================
regfix-2: clock trees of the new layouts after the fix
======================================================

The register-port fix adds a flop and five gates to the ``clk_cfg`` side of
the register file. Global placement of the changed netlist moved every
unit, and the tree builder built another tree on each level. Every build
below ran from synthesis to the routed block on 8 layout threads in a
working build folder, followed by the own clock check at the slow corner.
Release 4.0's base was built again first from commit cff23a7 on this
machine and gave its routed DEF (md5 ``2d180ed4``) and its tree (1.503 to
1.641 ns, 138 ps) exactly.

1 The fix alone
===============

At commit f74598b the base and the grade missed the insertion target of
1.7 ns, and the derivative met its targets::

    clock clk_px: 5167 registers, insertion 1.713 to 1.845 ns, skew 132 ps     (base)
    clock clk_px: 5175 registers, insertion 1.723 to 1.853 ns, skew 130 ps     (grade)
    clock clk_px: 5175 registers, insertion 1.523 to 1.646 ns, skew 123 ps     (derivative)

The base's insertion is set by the engine's phase gate. Its clock pin took
the clock at 0.824 ns, against 0.484 ns in release 4.0's tree, through a
root buffer of drive 8 on 1 mm of wire, a second buffer of drive 8 and a
leaf 550 um east of the gate. Below the gate the branch ran another 0.7 to
0.8 ns to 1,292 registers spread over 1.8 mm of the centre band, and the
builder balanced every other branch against it. In the grade the gate took
the clock at 0.537 ns, but its branch below ran 0.94 to 1.06 ns. The
builder's own estimate after the tree read 1,658 to 1,737 ps on the base,
against 1,415 to 1,504 ps in release 4.0's tree.

2 Trials
========

The table lists the builds and what each changed. All but the first row
include trunk sizing, which gives the stages from the clock pin to the
first branch the largest drive, as on the derivative. The columns give the
own check's insertion range and register skew at the slow corner.

================================================  ======================  ======================
Change                                            Base                    Grade
================================================  ======================  ======================
The fix alone                                     1.713-1.845, 132 ps     1.723-1.853, 130 ps
Trunk sizing                                      1.591-1.727, 136 ps     1.693-1.834, 141 ps
Root of the tree an inverter of drive 16          1.618-1.743, 125 ps     1.715-1.876, 161 ps
Slew aim 0.12 ns                                  1.578-1.736, 158 ps     1.739-1.951, 212 ps
Slew aim 0.15 ns                                  1.768-1.956, 188 ps     --
Buffers of drive 16 above the leaves              estimate 1.680-1.873    1.640-1.831, 192 ps
Buffer at the engine gate before the tree         1.634-1.760, 126 ps     --
Engine gate in three copies                       1.447-1.568, 122 ps     1.596-1.777, 181 ps
Copies of gates spanning over 1,500 um            1.584-1.748, 165 ps     1.501-1.668, 167 ps (1)
Copies of gates spanning over 700 um              1.574-1.696, 122 ps     1.591-1.710, 118 ps
Copies over 700 um, east gate with its stage      1.617-1.762, 146 ps     1.520-1.630, 109 ps
Copies of gates spanning over 500 um              1.639-1.783, 144 ps     1.706-1.863, 157 ps
================================================  ======================  ======================

(1) With the east pass-through gate held with its stage.

Three more ideas did not reach a routed tree. Buffer distances of 400 um
took the builder's estimate to 2,266 to 2,346 ps. A tree of inverters alone
stopped in the script after the tree. A spine of two buffers of drive 16
from the clock pin to the sinks' centre, with the tree built on its output
net, left every gated net without a tree (builder latency 27 ns). The
builder's option to copy clock gates made no copy.

The derivative kept its own settings without copies. With copies over
700 um it read 1.614 to 1.727 ns, and over 500 um an SRAM clock pin missed
its window by 6 ps.

3 Gate copies
=============

A copy takes the clock, enable and test enable nets of its gate, and an
equal share of the gate's loads, sorted along the longer axis of their
span. The builder then builds one shorter branch under each copy. On the
base with copies over 700 um the engine's gate and its two copies took the
clock at 0.735 to 0.780 ns, and their registers lay at 1.589 to 1.680 ns.
On the grade the latest registers were those of the east pass-through
stage, whose gate stood by the clock pin, 2 mm from its registers, and
took the clock at 0.496 ns. Holding that gate with its stage, as the
derivative does, gave the grade 1.630 ns.

The equivalence checker pairs no copy of a clock gate with the RTL's one
gate, and gave no answer on the grade's placed netlist with the copies
(also not with its options for copied gates, gate enables or free
registers). The netlist for the check therefore folds each copy back into
its original after checking that both take the same three input nets, and
the grade's placed netlist with eight copies was then proved equal to its
RTL. On a copy of that database with one copy's enable pin moved to another
gate's enable net, the script stopped as it should::

    write_netlist: u_gate_engine.u_cell_copy_1 takes another GATE net than u_gate_engine.u_cell

The sign-off command's own equivalence checks passed on a base with two
copies of the engine gate, without folding.

4 Outcome
=========

The base and the grade take copies of gates spanning over 700 um (about a
third of the core width) and trunk sizing, and the grade holds its east
pass-through gate with its stage. The builds that met every target are
kept:

==================  ======================  ======================  ======================
Figure              Base                    Grade                   Derivative
==================  ======================  ======================  ======================
Insertion           1.574 to 1.696 ns       1.520 to 1.630 ns       1.523 to 1.646 ns
Register skew       122 ps                  109 ps                  123 ps
Gate copies         11                      8                       none
==================  ======================  ======================  ======================

The builder's insertion moved by up to 0.3 ns between placements of one
netlist, and the settings that met the target on one level missed it on
another. The base keeps 4 ps of margin. A later change that places the
block again can miss the target, as release 4.0's derivative did in runs
compact-2 and compact-3.
