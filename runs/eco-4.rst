================================================================
eco-4: revision B's new flops near their leaves, repair buffers
================================================================

Run eco-3 met the cell limit with 142 new cells. Its register clock skew was
149.7 ps against the target of 150 ps, and its cycle 1 of the find hop kept
2.010 ns of the base's 3.214 ns. This run read the causes of both and
changed where the stage places two kinds of cell. The points and the patch
are those of run eco-3, byte for byte.

The run was made at commit a036b69 with 8 layout threads. The stage ran in
a clone whose base was built from a clean checkout at commit f56292a (no
input of the base changed since), and again in a fresh clone at commit
a036b69 with an empty build folder. The two routed ECO databases are equal,
byte for byte, in DEF and in netlist. The sign-off figures come from
``make signoff-eco SIGNOFF_ARGS=--record`` in the first clone, which
passed every check and own script and wrote revision B's rows of
``runs/signoff.csv``.

1 Causes
========

``scripts/check_clock_tree.tcl``, run by hand on revision B of run eco-3,
gave a register skew of 134 ps against 111 ps on the base, with the flow's
extraction. The latest register was thread 1's ``loss_count[1]``, at
1.601 ns against 1.570 ns for the latest register of the base. The stage had
put that flop at the mean place of its logic, 34.6 um from its leaf buffer,
on a leaf that took three of the eight new flops and so reached 8 sinks.

The worst path of hop cycle 1, read by ``scripts/hop_slack.tcl`` on trial
runs of the stage, starts at thread 3's ``state[1]``. Its driver
``_24581_`` (NAND2B, drive 1) now also feeds the guard's copy of thread 3's
request at bank 7. Repair then buffered the net and placed its buffer where
its route estimate led, 180 um west of the straight line from the driver to
the two loads that it took. On one trial run that buffer was a BUF 8, and
the driver's delay on the flow's extraction rose from 0.43 to 0.80 ns, and
hop cycle 1 fell to 1.788 ns.
In run eco-3 the same buffer was a BUF 2 and the cost was smaller. Which
buffer repair picks depends on everything that was placed before it.

2 Changes
=========

* A new flop joins the nearest free-running register leaf that keeps at
  most 7 sinks, or 8 where none within 100 um has room for a seventh. Its
  target is moved to within 8 um of that leaf's buffer, on the line to its
  logic, and legalization puts it in the nearest free sites, which the ECO
  report measured at 9 to 24 um from the buffer (35 um at most in run
  eco-3). Its logic keeps the place found before. A trial in which the logic settled
  again around the moved flops gave hop cycle 1 at 1.736 ns and was not
  kept.
* The buffers that repair adds go to the mean place of the cells that they
  connect, as the patch's own cells do, before they are legalized.
* Setup sizing after detailed routing now stops at the margin that it aims
  at (0.3 ns on the scaled extraction), not at 0.2 ns. In this run the first
  reading was 0.372 ns, so no cell was resized.

3 Results
=========

=============================================  ==================  ==================
Figure                                         eco-3               eco-4
=============================================  ==================  ==================
Logic cells and flops of the patch             107 + 8             107 + 8
Repair buffers (fanout, slew)                  27 (17, 10)         24 (18, 6)
New instances                                  142                 139
Reused with another function, moved            0, 0                0, 0
Resized                                        0                   0
Hop cycle 1 slack (base 3.214 ns)              2.010 ns            2.259 ns
Register skew, own check, flow extraction      134 ps              110 ps
Sinks of the leaves that took new flops        5 to 8              6 to 7
=============================================  ==================  ==================

The sign-off command's figures of the two databases:

=============================================  ==================  ==================
Sign-off figure                                eco-3               eco-4
=============================================  ==================  ==================
Setup slack, func, slow                        +0.218 ns           +0.232 ns
Hold slack, fast                               +0.043 ns           +0.044 ns
Shift setup, slow                              +4.776 ns           +5.793 ns
Register clock skew, slow                      149.7 ps            123.9 ps
Clock insertion, slow                          1.575 ns            1.575 ns
Cell area                                      611,685 um2         611,545 um2
Power, reference workload                      33.54 mW            33.53 mW
IR drop                                        0.119%              0.117%
Goal cells_added_moved                         142 (pass)          139 (pass)
=============================================  ==================  ==================

The equivalence checker proved the routed database equal to revision B's
RTL in one run. Revision B's own checks
passed: the macros at their base places, every supply shape unchanged, the
8 new flops on 4 base leaves with 1,484 clock cells unchanged, no cell
without loads, the scan shift and the four-state run. The clock tree check of
the base (``scripts/check_clock_tree.tcl``), run by hand on revision B,
reports leaf ``clknet_leaf_244_clk_px`` with 7 sinks, over the base's plan
of 6 in the thread and bank-port area, and no other leaf over it. That plan keeps slots free for
this ECO, and the ECO's own clock check allows 8.

The worst setup path of revision B runs from thread 3's ``address[6]``
through bank 4's guard to thread 3's ``wait_count[14]``. Of its 8.9 ns,
1.48 ns is one base NOR3 of drive 1 (``_29142_``) on 87 fF, which the stage
does not size because the scaled extraction reads 0.372 ns on it.
