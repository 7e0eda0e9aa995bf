Layout of the 950 MHz grade
===========================

Four layouts were built from the RTL with release 1.2's change folded in,
each with the grade's constraints (core clock 1.052 ns) in synthesis and in
every repair, and judged by the flow's own timing after each stage. L0
changed nothing but the constraints. L1 added the picker's row masks. L2
kept L0's netlist and ordered the scan chains by clock leaf after the tree,
and L3 finished L2's tree with the routed tree repair bounded to 18 ps
instead of 25 ps. L3 is the layout of record, built by the flow of commit
a7875bd with the outline frozen at 151.2 by 226.8 um (``make route gds`` at
eight threads). The working build's first L3 had read a stray constraint
file from global routing on; the release layout is L3 as a clean checkout
builds it (see Rebuild from the committed files).

Release 1.2's layout timed at 1.052 ns missed by 83.3 ps on 363 endpoints,
mostly in the picker (run record Release 1.2 timed at the 950 MHz grade).
Synthesis at the grade's period alone took the whole layout to +7.0 ps
after the last repair. Every layout kept the picker's path from its thread
and age registers to ``pick_index`` as the worst.

Result
------

Setup at SS and hold at FF in mode ``func`` by the flow's timing, in ps.
TNS is given where setup failed.

=======================  ===================  ===================  ===================
stage                    L0                   L1 (row masks)       L2 (scan order)
=======================  ===================  ===================  ===================
synthesis, cells         81,807, 15,273.5     88,002, 15,827.8     81,807, 15,273.5
and um2
outline                  151.2 x 226.8 um,    152.658 x 228.96     151.2 x 226.8 um,
                         47.57%               um, 48.28%           47.57%
placement, ideal clocks  -86.1                -1.2                 -86.1
after the tree           +2.7                 +21.6                +3.7
global route             -33.3 (TNS -618.2)   -23.9 (TNS -277.7)   -29.3 (TNS -373.6)
detailed route           -31.5                -15.5                -34.5 (TNS -428.0)
after the last repair    +7.0, hold +13.9     +13.1, hold +14.3    +5.5, hold +16.4
hold cells (hold<N>)     6,921                6,549                4,046
of them on scan paths    3,321                3,405                569
=======================  ===================  ===================  ===================

The working build's first L3 rebuilt L2's routing from the tree on. Its
global routes came out 1.7 ps worse than L2's (-31.0 ps, TNS -370.5 ps),
because its routing read the constraints that a second, overlapping run of
the tree step had written back (see Rebuild from the committed files), not
because the router does not repeat. After detailed routing it read -25.4 ps
and after the last repair +10.4 ps of setup at SS and +14.8 ps of hold at
FF, with 4,184 hold cells, 569 of them on scan paths. A clean build of L3
gives L2's global routes again and ends at +3.3 ps of setup and +15.0 ps of
hold, with 4,341 hold cells, 566 of them on scan paths.

Global routing of L2 left 277 tracks of overflow on 274 gcell edges, all
with free tracks beside them, and detailed routing ended clean. The final
layout of L2, in mode ``shift``, keeps +841.1 ps of setup at SS and +16.4
ps of hold at FF.

The picker
----------

L0's worst path after global routing, from ``u_cancel_picker.thread[58]``
to ``pick_index[27]``, carried 34 levels of cells, with the launching clock
at 398.1 ps and the capturing one, behind the picker's clock gate, at 390.1
ps::

   u_cancel_picker.pick_index[27]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R) 1348.5 1381.9  -33.3 (VIOLATED)

L1 replaced the encoding of the two oldest ages and the compare of every
row with a per-row mask of older ages (design plan, 950 MHz grade). It was
proved equal to release 1.2's picker (``make equivalence-release
RELEASE_COMMIT=7ce564b``, equivalent in 4 minutes). Its worst path after
global routing had 29 levels, 855 ps of cells against 900, but started at a
matrix age register whose gated branch clocked it at 464.4 ps, 31 ps after
the picker's capture, so the path gained only about 10 ps there and 6.1 ps
at the end. Synthesis gave 554 um2 more cells and the outline grew to the
locked maximum of 34,953 um2, so the change was taken back.

Scan order
----------

L2 orders each chain after the tree by clock leaf and then by place
(``flow/scan_order.tcl``). Leaf changes along the chains fell from 4,029 to
719, and 157 buffers and inverters that placement had put on the old links
were removed. On L0's placement the tree stage's repair inserted 1,704 hold
cells with the new order against 2,942, 181 of them on scan paths against
1,406. The reordered netlist passes the scan shift simulation (16 chains,
781 shift cycles). Setup repair after the tree works harder, 785 failing
endpoints before repair against 617, since each SI pin now loads its
predecessor's output net directly and chain wire grew by 6.6%.

Hold cells by path on the final layout, ``make hold-cells`` (cells named
``hold<N>``) and the wider class of ``make area`` (every delay cell and
``hold<N>`` cell):

===================  =========  =========  ============  ============
class                1.1 named  L2 named   1.1 area      L2 area
                                           class         class
===================  =========  =========  ============  ============
scan                 3,426      569        3,546         878
input                2,988      2,762      4,247         4,018
output               0          0          372           348
register             323        715        1,371         2,144
total                6,737      4,046      9,536         7,388
===================  =========  =========  ============  ============

Release 1.2 has the same cells as 1.1. The review of release 1.1 quoted
9,727 hold cells, 4,043 on scan paths and 2,599 on input paths; those
figures came from release 1.0.1's final layout by a trace that was not kept,
and no kept definition reproduces them on 1.1 (the area class gives 9,536).
The register class grew by about 400 cells with the tighter period.

Clock tree
----------

The routed tree repair sees the slow corner only. With its bound at 25 ps,
L2's core tree spread 24.2 ps at SS and 32.2 ps at FF, 2.2 ps over the
plan's aim (``make check-skew``, which now judges FF as well). A trial with
the bound at 18 ps on L2's global routes reached 25.4 ps and 29.4 ps with
+3.3 ps of setup, and the working build's first L3 19.5 ps and 30.9 ps
with +10.4 ps. A clean build of L3 gives the trial's layout again: 25.4 ps
and 29.4 ps, within the aim at both corners. The ring tree spreads 4.2 ps at SS and 3.4 ps at FF,
since the clear-mask registers now sit with the ring's other registers.

Final layout of the working build
---------------------------------

=============================  ====================================
figure                         working build's first L3
=============================  ====================================
setup, func, SS, 1.052 ns      +10.4 ps (flow), 0 failing endpoints
                               (``make grade-paths``)
setup, func, SS, 1.176 ns      +89.7 ps (flow)
hold, func, FF                 +14.8 ps
W1 path to ``cancel_n``        +116.9 ps at 1.052 ns
wake inputs at 421 ps          +14.7 ps
SRAM read into reissue lanes   +38.9 ps
utilization at the floorplan   48.02% (``make check-util``)
SLVT share                     20.79% (``make check-slvt``)
core_clk skew, SS and FF       19.5 ps and 30.9 ps (``make check-skew``)
ring_clk skew, SS and FF       4.2 ps and 3.4 ps
hold cells                     4,184 (``make hold-cells``)
standard cells                 108,593, 13,781.7 um2 (``make area``)
scan shift, BIST, X reset      passed on the final netlist (``make
                               scan-sim bist-sim x-reset``)
=============================  ====================================

Sign-off's own figures of this layout are in the run record Sign-off of
the 950 MHz layout.

Rebuild from the committed files
--------------------------------

The first clean checkout of commit 15ac6ef (2026-12-25, 14:52 UTC) rebuilt
synthesis, floorplan, placement and the clock tree byte for byte, but its
global routes, and every stage after them, differed from the working
build's L3. The working build's tree step had run twice at once (its log
holds two runs, the second ending after the first had written the stage's
constraint file), so the second run's own copy of the constraints,
written back by the router without derates, replaced the flow's file. The
routing, its tree repair and the last repair of the working build's L3 read
that copy, which no committed file gives. The earlier note that the router
does not repeat exactly under load came from this same difference.

The committed flow gives the layout of the trial above, with the bound at
18 ps: two clean builds of commit 6e54414 gave the same DEF, netlist and
GDS byte for byte. It is the release layout, and its views are those of
commit 6e54414:

=============================  ====================================
figure                         release layout (clean build)
=============================  ====================================
setup, func, SS, 1.052 ns      +3.3 ps (flow), 0 failing endpoints
                               (``make grade-paths``)
setup, func, SS, 1.176 ns      +85.2 ps (flow)
hold, func, FF                 +15.0 ps (flow)
W1 path to ``cancel_n``        +129.6 ps at 1.052 ns
wake inputs at 421 ps          +10.2 ps
SRAM read into reissue lanes   +40.5 ps
utilization at the floorplan   48.02% (``make check-util``)
SLVT share                     20.53% (``make check-slvt``)
core_clk skew, SS and FF       25.4 ps and 29.4 ps (``make check-skew``)
ring_clk skew, SS and FF       4.2 ps and 3.4 ps
hold cells                     4,341: scan 566, input 3,086, output 0,
                               register 689 (``make hold-cells``)
=============================  ====================================

The core tree is within the plan's 30 ps aim at both corners, so its row
left the pending list. The worst setup path at 1.052 ns is the picker's,
``u_matrix.g_group[1].age_n[53]`` to ``u_cancel_picker.pick_index[24]``.

Not checked
-----------

The scan shift simulation reads only the chain lengths from the chain
record, so a record with two flops of one chain swapped also passed it.
Since commit 3b033f6, ``make scan-sim`` also traces each chain
through the final netlist, from ``scan_in`` through buffers, inverters and
hold cells to each flop's scan input and on to ``scan_out``, and compares
the order with the record: on the release layout all 16 chains match
(10,353 flops), and ``make scan-sim-bad`` sees a record copy with two
neighbouring flops of chain 7 swapped fail (``ORDER FAIL: 1 of 16``).
