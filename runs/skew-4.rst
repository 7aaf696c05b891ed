..
   ==========================================================================
   skew-4.rst    Own clock check against the sign-off skew
   ==========================================================================

==============================================================
skew-4: own clock check against the sign-off command's skew
==============================================================

On the routed layout of run release-7 the own clock check read a register
skew of 141 ps and the sign-off command 173 ps. The check extracted the
routed wires with the kit's nominal rules, while the sign-off command's slow
corner takes 12% more capacitance and the technology LEF's via resistance.
The check also left the SRAM clock pins out of the skew and took each
register's arrival midway between its early and late times. This run set
each difference in turn on that layout, found that the extraction scale
makes the whole 32 ps, and changed the check to extract as the slow corner
does. It also gives the pass-through stages' distance from their pins on
release 2.0's base (section 4).

Every session read ``6_final.def`` of release 2.0's base (md5
8b73e0c2640a9a58c85846b0723850d3, that of run release-7) or its
``5_route.def``, with the check's libraries and ``constraints/mru_func.sdc``
in the open timer, and wrote the arrival of every clock pin. The figures
were held against the sign-off command's per-register arrivals in its
timing output of run release-7. Its report gives these clock figures, and
the last three lines sum up its per-register arrivals::

    clock_skew_ns      0.17329899999999987
    clock_latency_ns   1.5460539241339268
    tree/func          5237 clock pins
    clk_px sinks       5167, 1.476382 to 1.649681 ns
                       earliest u_union_find.u_union.table_link[44]
                       latest   u_passthru.pt_out_data[116]

1 What each difference contributes
==================================

Each row adds one change to the row above:

===========================================  ======  ======  =================================
Setting (release-7 layout)                   Skew    Change  Against the sign-off arrivals
===========================================  ======  ======  =================================
Own check of run release-7 (``5_route.def``  141 ps  --      42 to 76 ps earlier
nominal rules, mean arrival, registers)
Routed ``6_final.def`` in place of           141 ps  0       same arrivals
``5_route.def``
Technology LEF's via resistance              141 ps  0       same SPEF but for its date
(``flow/parasitics.tcl``)
Capacitance times 1.12                       173 ps  +32 ps  equal for all 5,167 registers
(``flow/scale_rules.py``)
SRAM clock pins counted in the skew          173 ps  0       SRAM pins at 1.501 to 1.609 ns
===========================================  ======  ======  =================================

The other differences between the two do not change the figure:

* Mean against late arrival. Each of the sign-off command's 5,167 register
  arrivals equals the check's midway figure within 0.003 ps, and so does
  the arrival with the derates set to 1. The 5% derates cancel in
  the mean. The late arrival alone would read 182 ps, the early one 165 ps.
* SRAM clock pins. The sign-off command's sinks are the check's 5,167
  registers, name for name, with no SRAM pin among them.
* Clock gates. Neither counts a gate's own clock pin as a sink, and both
  time through the same gate cells.
* Via resistance. The platform's wire values set 2 ohms a cut in the
  database and ``flow/parasitics.tcl`` sets the LEF's 20 ohms. The
  extraction wrote the same SPEF with either, and with a trial value of
  2,000 ohms on Via1 to Via4, so this extraction does not read the cut
  resistance. The check still sources ``flow/parasitics.tcl`` to keep the
  views' setting.
* Rules. The platform's ``rcx_patterns.rules`` is a link to the same rules
  that the sign-off command extracts with. The command's typical SPEF of
  run release-7 equals the check's nominal extraction but for its date,
  and its slow SPEF is the same file with a capacitance unit of 1.12 pF.

The scale delays the long trunks most. The latest register, in the
pass-through's output stage, moves from 1.573 to 1.650 ns and the earliest
from 1.432 to 1.476 ns. Without the 274 pass-through stage registers the
spread is 146 ps, against 130 ps on the nominal rules.

The layout tool's own ``6_final.spef`` of the final stage, read in place of
an extraction, gives 180.5 ps, and every arrival 0.6 to 15 ps later than the
sign-off command's. The check therefore extracts for itself.

2 Changes to the check
======================

``scripts/check_clock_tree.tcl`` now extracts with the slow copy of the
kit's rules, named by ``RCX_RULES``, after sourcing ``flow/parasitics.tcl``,
and stops with an error when no such rules are given. It reads its
constraints from ``FUNC_SDC`` (default ``constraints/mru_func.sdc``) and
its targets from the Tcl file named by ``CLOCK_TARGETS`` (default
``flow/clock_targets.tcl``), which must set every target. The SRAM offsets
are judged against a window for each macro master, so that a grade can ask
the sort memory's clock to arrive early. New output lines:

===================================  ===========================================================
Line                                 Content
===================================  ===========================================================
``clock targets``                    targets file, insertion and skew limits
``clock extraction``                 rules and constraints read
``clock clk_px: with N SRAM``        spread with the SRAM clock pins in, not judged
``slots: ... within 100 um``         free engine-clock slots on leaves within ``slot_reach`` of
                                     a spare flop, judged against the slots needed
``sram PIN``                         offset with its window
``sram offsets``                     range of all SRAM offsets
===================================  ===========================================================

``slot_reach`` had been set and left unread since the slot count moved to
the guard area. It now bounds the distance from a leaf's buffer to a spare
flop, as the ECO stage allows a loss count to join a leaf within 100 um.
``scripts/clock_groups.tcl`` extracts the same way, so that its groups
agree with the check. ``make clock-report`` builds the rules with
``flow/scale_rules.py`` and the scale of ``views.mk`` and passes
``FUNC_SDC``, ``CLOCK_TARGETS`` and ``RCX_RULES`` to both scripts.

3 The check on release 2.0's base
=================================

``make clock-report`` on release 2.0's ``5_route.def``, with ``FLOW_OUT`` in
the run's own build folder, and the check by hand on ``6_final.def`` gave
the same lines::

    clock clk_px: 5167 registers, insertion 1.476 to 1.650 ns, skew 173 ps
    clock clk_px: earliest u_union_find.u_union.table_link\[44\]$_DFFE_PP_/CLK, latest u_passthru.pt_out_data\[116\]$_DFF_P_/CLK
    clock clk_px: with 11 SRAM clock pins, insertion 1.476 to 1.650 ns, spread 173 ps (not judged)
    slots: 365 free engine-clock leaf slots in the guard area (872, 392) to (1790, 1312) um, 8 needed
    slots: 190 of them on leaves within 100 um of one of 32 spare flops
    sram u_sram_sort.u_macro/A_CLK: 1.595 ns, +49 ps from the mean of 96 capture registers, window -100 to +100 ps
    sram offsets: 11 clock pins, -39 to +52 ps
    FAIL clk_px register skew 173 ps is over 150 ps
    check_clock_tree: 1 faults

The table gives the figures before and after the change:

===================================  ==================  ==================
Figure (release 2.0 base)            Nominal rules       Slow-corner rules
===================================  ==================  ==================
clk_px insertion                     1.432 to 1.573 ns   1.476 to 1.650 ns
Register skew (target 150 ps)        141 ps, pass        173 ps, miss
SRAM offsets (target +-100 ps)       -37 to +51 ps       -39 to +52 ps
Sort memory's clock                  +51 ps              +49 ps
clk_cfg skew                         5 ps                5 ps
Sign-off command's skew              173 ps              173 ps
===================================  ==================  ==================

Release 2.0's base misses the register skew target of 150 ps by 23 ps. The
100 MHz layout is not rebuilt for it. ``make clock-report`` now runs the
clock groups and the macro layer check after a failed clock check, and
fails at the end. With the new extraction the mean of every clock group
moved 55 to 65 ps later, and the pass-through stages span 1.508 to 1.650 ns.
The macro layer check passed::

    check_macro_layers: PASS, 37995 routed signal nets, 10 macros, none crossed below Metal5

Besides the real miss, the check was seen to fail on bad inputs:

=========================================================  ==================================================
Input                                                      Result
=========================================================  ==================================================
Sort memory window -1.2 to -0.6 ns, skew limit 200 ps      FAIL, sort memory at +49 ps, outside -1200 to -600
Targets file without ``sram_window``                       error, exit status 1
No ``RCX_RULES``                                           error, exit status 1
Skew limit 180 ps, other targets as released               PASS
=========================================================  ==================================================

With ``FUNC_SDC=constraints/mru125_func.sdc`` the check read the 125 MHz
grade's constraints on the 100 MHz layout and gave the same arrivals. The
grade's own targets file was not written in this run, and the grade's
layout was not checked.

4 Pass-through stage distance
=============================

``scripts/check_floorplan.tcl`` measures each stage register's Manhattan
distance from its pin, centre to centre. It was run with ``PLACED_DEF`` on
release 2.0's placed and routed DEFs. It prints the farthest distance but
not the register, so a short session in the run's build folder repeated the
measurement and listed the farthest registers:

===============================  ===========================  ===========================
Figure                           ``3_place.def``              ``6_final.def``
===============================  ===========================  ===========================
Floorplan check's line           farthest 126 um              farthest 126 um
Farthest, west stage             125.97 um, ``first_data``    125.97 um, ``first_data``
                                 bits 4, 7, 16, 105           bits 4, 105
Farthest, east stage             120.5 um, ``pt_out_data``    120.5 um, ``pt_out_data``
                                 bit 73                       bit 73
Stage registers                  274                          274
===============================  ===========================  ===========================

Every stage register lies within the 150 um target. On ``3_place.def`` the
floorplan check passed. On ``6_final.def`` it also reported the routing
blockages over the macros as missing and scan chains 0, 1 and 3 as open,
with 848 scan flops in no chain. Those parts of the check are written for
the placed DEF, and these faults were not examined.

5 Not checked
=============

The sign-off command was not run again, and its report of run release-7
was read in its place. Whether the layout tool's extraction for the views
reads the via resistance was not tried.
