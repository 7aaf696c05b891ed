==========================================================
power-1: power breakdown of release 1.2 from run release-5
==========================================================

The sign-off command's power check of run release-5 wrote one line of power
for every instance of each revision of release 1.2 (design files of commit
59eee71). It computed the power at the typical corner (1.20 V, 25 C) with
the typical parasitics of the routed database, from the activity that the
gate-level simulation of the reference workload gave on every pin (134,645
pins, none left without activity). That simulation has no cell delays, so
glitch power is left out. The tables sum to 33.511 mW for the base and
33.579 mW for revision B, the sign-off figures of run release-5.

``scripts/power_breakdown.py`` read both tables with their routed netlists
from the build folder of run release-5, which it does not change::

    python3 scripts/power_breakdown.py \
        build/signoff/mru/power/instances.tsv build/signoff/mru/layout/final.v \
        --compare build/signoff/mru_eco/power/instances.tsv build/signoff/mru_eco/layout/final.v --rst

Both runs ended with exit status 0 and no clock load that was neither a
buffer, a gate nor a sink. The script ends with status 1 on a row that it
cannot read, on a netlist instance without power and on a netlist that
stops before ``endmodule``. On the base table cut short it stopped with::

    power_breakdown: error: instances.tsv:108762: 5 fields, expected 6

1 Power by unit and kind
========================

An instance takes its unit from its name (``u_union_find.g_thread[2]...``
is thread 2). The 28,418 cells of the base whose names carry no unit
(synthesis names and repair buffers) were traced back from the registers,
macro inputs and clock gate enables that they drive, 16 levels deep, and
each took the unit that most of its loads have. Logic that feeds engine
units in equal shares went to the engine top, which is why the engine top
holds 1,715 cells but only 51 registers. The 189 cells left over drive output ports only
(180 of them are the output buffers). Clock gates count to the unit that
they gate, every SRAM macro counts to the memories and every cell found on
a clock net to the clock tree.

The table gives the power by unit for both revisions.

====================  ======  ======  ==========  ==========  =========
Unit                  Cells   Cells   Base mW     Rev. B mW   Change mW
                      base    rev. B
====================  ======  ======  ==========  ==========  =========
register port            253     247       0.099       0.099     +0.000
control                  472     472       0.512       0.511     +0.000
reset synchronizers        9       9       0.012       0.012     +0.000
loader                   705     705       0.171       0.171     +0.000
sorter                  1061    1061       0.281       0.281     +0.000
resolve                 2498    2498       0.444       0.445     +0.000
output                   686     686       0.128       0.128     +0.000
pass-through             804     804       2.099       2.103     +0.004
engine sequencer        9448    9441       5.909       5.907     -0.001
engine union unit       6330    6330       3.648       3.649     +0.001
engine thread 0          850     848       0.521       0.521     +0.000
engine thread 1          859     864       0.505       0.506     +0.001
engine thread 2          842     847       0.509       0.509     +0.000
engine thread 3          834     833       0.493       0.493     +0.000
engine bank port 0       760     757       0.394       0.395     +0.001
engine bank port 1       745     742       0.385       0.385     +0.000
engine bank port 2       745     743       0.383       0.384     +0.001
engine bank port 3       767     764       0.399       0.399     +0.000
engine bank port 4       765     760       0.373       0.373     +0.000
engine bank port 5       737     733       0.360       0.360     +0.001
engine bank port 6       730     720       0.363       0.363     -0.001
engine bank port 7       751     750       0.379       0.380     +0.001
engine top              1715    1692       0.267       0.265     -0.002
memories                 292     292       7.736       7.739     +0.003
clock tree              1478    1478       7.065       7.082     +0.018
spares and tie cells    2550    2568       0.000       0.041     +0.040
fill, decap, antenna  119102  119102       0.001       0.001     +0.000
other, no unit           189     231       0.076       0.078     +0.001
total                 156977  156977      33.511      33.579     +0.068
====================  ======  ======  ==========  ==========  =========

The union-find engine takes 14.888 mW (44% of the block) in its 26,878
cells, and its eight node macros another 7.035 mW. The pass-through's 274
registers take 2.10 mW. Revision B adds 0.068 mW. Its guard, the REVISION
decode and the eight loss-count flops sit on spares, which keep their unit
in the table, so their 0.040 mW shows there and not at the bank ports. The cell counts of the other units move by a few cells because the
rewired nets change which loads a cell drives.

The table gives the power by kind of cell.

=========================  ======  ======  ==========  ==========  =========
Kind                       Cells   Cells   Base mW     Rev. B mW   Change mW
                           base    rev. B
=========================  ======  ======  ==========  ==========  =========
registers                    5256    5256      16.079      16.112     +0.033
clock gates                     6       6       0.017       0.017     +0.000
clock tree buffers           1478    1478       7.065       7.082     +0.018
SRAM macros                    10      10       7.706       7.709     +0.003
combinational logic         29255   29255       2.643       2.657     +0.014
fill, decap, tie, antenna  120972  120972       0.001       0.001     +0.000
total                      156977  156977      33.511      33.579     +0.068
=========================  ======  ======  ==========  ==========  =========

Registers take 48% of the base's power, the SRAM macros 23%, the clock
buffers 21% and the combinational logic 8%.

2 Clock tree by branch
======================

The clock tree was traced from the ports ``clk_px`` and ``clk_cfg`` through
every buffer and inverter on a clock net and through each clock gate to the
register clock pins and the SRAM clock pins (``A_CLK``, ``B_CLK``). Each
gate heads its own branch. The table gives the branches of the base, with
the whole power of the registers that each branch clocks.

===============================  =======  =========  =========  ==========  ============  =======  =======
Branch                           Buffers  Registers  SRAM pins  Buffers mW  Registers mW  uW each  Gate mW
===============================  =======  =========  =========  ==========  ============  =======  =======
clk_px root tree                    1023       3645         11       6.406        13.808     3.79       --
u_passthru.u_gate_second.u_cell       33        136          0       0.167         0.497     3.65    0.005
u_gate_loader.u_cell                  76        206          0       0.057         0.155     0.75    0.002
u_gate_resolve.u_cell                162        577          0       0.144         0.370     0.64    0.002
u_gate_sorter.u_cell                  96        325          0       0.097         0.261     0.80    0.002
u_gate_output.u_cell                  41        140          0       0.033         0.092     0.66    0.002
u_passthru.u_gate_first.u_cell        32        136          0       0.117         0.794     5.84    0.004
clk_cfg root tree                     15         59          0       0.044         0.102     1.73       --
===============================  =======  =========  =========  ==========  ============  =======  =======

The free root tree of ``clk_px`` holds 1,023 of the 1,478 clock buffers
and 6.406 mW, 91% of the clock buffers' power. The six gates together
cost 0.017 mW. The sinks of the two root trees are given by unit below.

=================================  =====
Root tree, unit of the sinks       Sinks
=================================  =====
clk_px, control                      119
clk_px, reset synchronizers            2
clk_px, pass-through                   2
clk_px, engine sequencer            1437
clk_px, engine union unit            874
clk_px, engine thread 0 to 3         136 each
clk_px, engine bank port 0 to 7       77 each
clk_px, engine top                    51
clk_px, memories (SRAM pins)          11
clk_cfg, register port                57
clk_cfg, reset synchronizers           2
=================================  =====

Every one of the engine's 3,522 registers and all eleven SRAM clock pins
hang on the free root tree. The gated branches clock only their own unit.
In revision B the root tree gains the eight loss-count flops (3,653
registers) and its buffers 0.016 mW. Every other branch is unchanged to
0.001 mW.

3 Register groups of the engine
===============================

The engine's registers are grouped by their RTL name, with the bit index
and the synthesis suffix stripped and the threads and banks merged. The
table gives the base's groups of 0.1 mW or more, by power.

==============================================  =====  ======  =======
Register group                                  Count      mW  uW each
==============================================  =====  ======  =======
u_union_find.u_sequencer.slot_root                384   1.344     3.50
u_union_find.u_union.table_link                   240   0.910     3.79
u_union_find.u_sequencer.slot_root_value          256   0.908     3.55
u_union_find.g_bank[*].u_port.rdata               224   0.879     3.93
u_union_find.g_bank[*].u_port.seq_wait            128   0.550     4.30
u_union_find.g_bank[*].u_port.union_wait          128   0.550     4.30
u_union_find.g_bank[*].u_port.max_wait            128   0.540     4.22
u_union_find.g_thread[*].u_thread.trail           144   0.500     3.47
u_union_find.u_sequencer.up_word                  112   0.414     3.70
u_union_find.u_sequencer.mid_word                 112   0.413     3.68
u_union_find.u_sequencer.down_word                112   0.412     3.68
u_union_find.u_union.work_root                     96   0.360     3.75
u_union_find.g_thread[*].u_thread.wait_count       64   0.277     4.34
u_union_find.u_sequencer.cand_state                64   0.246     3.85
u_union_find.u_union.work_value                    64   0.245     3.83
u_union_find.u_union.table_root                    60   0.211     3.51
u_union_find.u_union.table_pixel                   60   0.209     3.49
u_union_find.u_union.link_node                     48   0.183     3.82
u_union_find.u_union.write_addr                    45   0.171     3.80
u_union_find.g_thread[*].u_thread.address          48   0.171     3.55
u_union_find.u_sequencer.index_word                48   0.169     3.53
u_union_find.u_sequencer.slot_pixel                48   0.167     3.49
u_union_find.g_thread[*].u_thread.word_parent      48   0.167     3.49
u_union_find.g_thread[*].u_thread.result_root      48   0.167     3.47
u_union_find.g_thread[*].u_thread.child            48   0.166     3.47
u_union_find.u_union.table_root_value              40   0.139     3.47
u_union_find.u_union.bank_wdata                    32   0.125     3.91
u_union_find.u_sequencer.read_column               32   0.121     3.77
u_union_find.u_sequencer.slot_value                32   0.112     3.51
u_union_find.u_sequencer.cand_below                32   0.111     3.45
u_union_find.u_sequencer.slot_mask                 32   0.110     3.44
u_union_find.g_thread[*].u_thread.word_value       32   0.108     3.37
u_union_find.g_thread[*].u_thread.pixel_mask       32   0.108     3.37
u_union_find.g_thread[*].u_thread.result_value     32   0.108     3.36
u_union_find.u_union.table_group                   25   0.103     4.11
73 further groups                                 444   1.803     4.06
all groups                                       3522  13.277     3.77
==============================================  =====  ======  =======

An ungated register costs 3.5 to 4.3 uW whatever its data does, while a
phase-gated one costs 0.5 to 0.8 uW. Internal power makes up 99% of the
engine's register power, and the engine's registers lie between 3.28 and
4.32 uW (5th to 95th percentile, median 3.64 uW). A few single-bit control
groups reach 5 to 7.4 uW. The registers behind the loader, sorter, resolve
and output gates cost 0.64 to 0.80 uW on average by branch (median 0.63 uW,
95th percentile 1.17 uW). The pass-through's gated stages cost 3.65 and
5.84 uW each, and 27% of the first stage's power is the switching of its
data. The register port's registers on the 40 MHz ``clk_cfg`` cost 1.73 uW.

4 Load conditions of the engine's register groups
=================================================

The load conditions follow from the simulation of the workload on the gated
RTL and are given in the clocking section of the specification.

5 Not checked
=============

The units of unnamed logic follow its loads, not the hierarchy that
synthesis flattened, so logic shared between units is counted once, to the
unit with most loads. The power was computed at the typical corner only,
by the sign-off command, and leaves out glitch power.
