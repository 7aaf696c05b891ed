=====================================================
margin-1: the cost of the base's setup margin
=====================================================

Setup repair in the base keeps 1.8 ns of margin on every path
(``SETUP_SLACK_MARGIN``, MRU Specification, section 7.6), to leave room for
revision B's guard on spares of the smallest drive. This run measured what
that margin costs and tried to narrow it to the paths behind the bank
grants. Every build ran the whole base flow to GDS on 4 layout threads.
Cells and area are those of the flow's final report, without macros and
fill. Power is that report's figure at the slow corner with the timer's
default activity, not the reference workload's.

1 Wide margin against the stock margin
======================================

Two pairs were built, each with the margin at 1.8 ns and at its stock
value of 0: the release-5 inputs (commit 4934f3b) and the inputs of commit
45e0c2f, whose repairs take the LEF's via resistance (run corr-1). The
release-5 build with 1.8 ns is equal to run release-5, DEF for DEF.

======================================  ===========  ===========  ===========  ===========
Figure                                  4934f3b      4934f3b      45e0c2f      45e0c2f
                                        margin 0     margin 1.8   margin 0     margin 1.8
======================================  ===========  ===========  ===========  ===========
Cells                                   37,242       37,906       37,279       37,430
Standard-cell area (um2)                620,229      625,455      620,841      622,760
Repair buffers and inverters            6,490        7,130        6,530        6,651
Their area (um2)                        46,977       51,759       47,679       48,983
Power, final report                     51.5 mW      52.0 mW      52.8 mW      53.2 mW
Setup slack, flow                       +1.27 ns     +1.276 ns    +1.29 ns     +1.305 ns
======================================  ===========  ===========  ===========  ===========

On the release-5 inputs the margin costs 5,226 um2 (0.8% of the cell
area), 664 cells and 0.5 mW. On the inputs of commit 45e0c2f it costs
1,919 um2 (0.3%), 151 cells and 0.4 mW. The worst setup slack is an SRAM
read in every build, which no margin improves.

2 Narrow margin
===============

The narrow version kept 1.8 ns only on the registers and memories that the
bank grants reach: those of the find threads, the bank ports and the
sequencer, whose slack fell by 0.5 to 2.5 ns from the base to revision B
in run spares-1 (2,605 clock pins). It was set as a setup uncertainty of
2.1 ns on their clock pins for the repairs after the tree and after global
routing, and removed before each stage wrote its constraints, with the
margin elsewhere at 0. It was built from the working tree on top of commit
45e0c2f.

======================================  ====================  ====================
Figure (inputs of 45e0c2f)              Margin 1.8 on every   Margin 1.8 behind
                                        path                  the grants
======================================  ====================  ====================
Cells                                   37,430                37,567
Standard-cell area (um2)                622,760               623,036
Repair buffers and inverters            6,651                 6,729
Power, final report                     53.2 mW               53.2 mW
Setup / hold slack, sign-off            +1.315 / +0.075 ns    +1.031 / +0.080 ns
Register skew, sign-off                 --                    114 ps
======================================  ====================  ====================

The narrow margin cost as much as the wide one. The repair spends the
margin's cells on the paths behind the grants in both builds, and the
other paths already had 1.8 ns or gained it cheaply. The narrow version
was therefore not kept, and the wide margin stays as it is.

The margin at the endpoints does not hold revision B either. On the base
of commit 45e0c2f, with 1.8 ns everywhere, revision B misses by 0.652 ns,
because the ECO loads base nets whose drivers the repair left at drive 1
(a NAND3B driving 108 fF in 1.29 ns on the worst path). The margin is
kept on every endpoint of those nets but says nothing about their drivers.

3 Not checked
=============

Revision B was not built on the narrow-margin base. Its ECO stage stopped
at the spare flops (``eco_chains: no register leaf with a free sink within
100 um of spare_r9_sdfrbp_1_3``), since that base's tree left no free leaf
near that spare. Power at the reference workload, which the sign-off
command gives, was not run on any of these builds.
