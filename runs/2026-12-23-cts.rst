Clock tree on the SLOTS = 12 placement
======================================

``make cts`` built the trees of ``core_clk`` and ``ring_clk`` on the placement
of the SLOTS = 12 netlist (87,801 cells, 10,423 flops) at 850 MHz, and
repaired setup and hold at the slow and fast corners together. The SRAM clock
pins were taken off the clock net before the tree was built and hung on the
register tree after it, each on a buffer of the leaf size fed from the net
that feeds the nearest leaf buffer. The tree step took 25 s on 8 threads.

Tree
----

=====================================  =================  ==============
figure                                 ``core_clk``       ``ring_clk``
=====================================  =================  ==============
buffers                                698 (+12 SRAM)     11
latency at SS, tree builder's estimate 340.5 to 351.9 ps  138.1 to 138.8 ps
skew at SS, tree builder's estimate    11.4 ps            0.7 ps
largest slew at a register, SS         37.6 ps            25.4 ps
=====================================  =================  ==============

On the routed and extracted layout at SS, without derates, the core flops are
clocked 329 to 373 ps after the clock port (mean 345 ps, 334 to 366 ps for 98%
of them) and the twelve SRAM clock pins 345 to 374 ps, so the SRAMs sit inside
the register spread. The insertion delay is about 100 ps below the 450 ps that
the plan allowed for.

Decisions
---------

The flow's constraints leave ``scan_en`` free, so that the chains' shift
paths get hold repair together with the functional paths. The first tree
(on the SLOTS = 16 placement) also timed ``scan_en`` itself against the core
clock, and the repair began 1,196 ps short at the test enables of the clock
gates::

   0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1195.883 | -3552435.5 |   9514 | u_list_manager.g_bank\[3\].u_bank.u_park_gate.u_cell/SE

That enable changes only in shift mode, at half of the 10 ns period, so the
flow now cuts its paths and sign-off times it in each mode by the committed
constraints. The repair then began at -3.0 ps on the same placement.

The flow writes each stage's constraints back without the 5% derates. Every
stage from the tree on therefore reads the flow's own constraint file again.

The platform bars the delay cells HB1xp67 to HB4xp67 with every other cell
under unit drive. About a third of the hold cells serve the input ports, and
most of them stood at the west edge, where global routing is tightest. With
the delay cells allowed from the tree on, the hold cells of the tree and
global-route repairs fell from 6,118 to 4,887 and the design area by 1.3%
(same placement, judged at global route).

The routed layout read setup 18 ps worse than its global routes (20.7 ps
against 2.2 ps at SS). The tree and global-route repairs now keep 20 ps in
hand.

=================================  =========  =========  =========  ==========
trial, judged at global route      setup SS   hold FF    hold cells  area
=================================  =========  =========  =========  ==========
stock hold cells, hold margin 15   4.5 ps     15.0 ps    6,118      18,748 um2
stock hold cells, hold margin 5    11.1 ps    5.2 ps     4,993      18,649 um2
delay cells, hold margin 15        20.7 ps    15.0 ps    4,887      18,500 um2
delay cells, setup margin 20       33.6 ps    15.2 ps    5,024      18,619 um2
=================================  =========  =========  =========  ==========

Areas include the 4,294 um2 of the SRAMs.

Timing after the tree
---------------------

Placement estimates with the built tree, one session for each mode and
corner, with the committed constraints:

=====  ======  =========  ====  =======
mode   corner  WNS        TNS   hold
=====  ======  =========  ====  =======
func   SS      +46.7 ps   0     23.9 ps
func   FF      +256.3 ps  0     15.0 ps
shift  SS      +949.0 ps  0     23.9 ps
shift  FF      +1073.0 ps 0     15.0 ps
=====  ======  =========  ====  =======

Not checked here: the clock-pin slew at the typical corner and the skew at
the port registers, which sign-off judges, and the tree's skew after routing
against the 30 ps aim, which the skew check reports.
