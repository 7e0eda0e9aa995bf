Clock tree
==========

``make cts`` built the trees of ``core_clk`` and ``ring_clk`` on the
placement of the frozen SLOTS = 12 netlist (87,848 cells, 10,423 flops) at
850 MHz, and repaired setup and hold at the slow and fast corners together.
The SRAM clock pins were taken off the clock net before the tree was built
and hung on the register tree after it. The step took 25 s on 8 threads.

Tree
----

========================================  ===================  =================
figure                                    ``core_clk``         ``ring_clk``
========================================  ===================  =================
buffers                                   665 (+12 for SRAMs)  11
latency at SS, tree builder's estimate    361.6 to 371.0 ps    133.6 to 135.7 ps
skew at SS, tree builder's estimate       9.4 ps               2.0 ps
largest slew at a register, SS            37.6 ps              36.5 ps
========================================  ===================  =================

The skew check on the routed layout (extracted, without derates and
uncertainty) reads these figures:

======  ==================  =========  ==================  =========
corner  flops and SRAMs     core skew  SRAM clock pins     ring skew
======  ==================  =========  ==================  =========
SS      355.8 to 385.6 ps   29.7 ps    367.9 to 378.9 ps   4.6 ps
FF      180.7 to 212.0 ps   31.4 ps    192.2 to 207.9 ps   2.2 ps
======  ==================  =========  ==================  =========

The skew aim is 30 ps at SS, and the largest insertion delay, 385.6 ps, is
under the 450 ps that the plan allowed.

Decisions
---------

The first way of hanging the SRAMs fed each one's buffer from the net that
feeds the nearest leaf buffer. The thread 0 SRAMs lie up to 106 um from that
leaf, and the wire made them late::

   core_clk: 10357 sinks (12 SRAM), latency 355.6 to 412.2 ps, skew 56.5 ps
   core_clk: SRAM clock pins 374.2 to 412.2 ps
   FAIL core_clk skew 56.5 ps, target 30 ps

That run is ``2026-12-23-cts-leaf`` in runs.csv. Each SRAM now tries the
first three nets on the way from that leaf to the
clock port and keeps the one whose arrival, by the placement estimate, comes
nearest the mean of the flops. The thread 0 SRAMs took the second net up and
the thread 1 SRAMs the first.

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
most of them stood at the west edge. With the delay cells allowed from the
tree on, the hold cells of the tree and global-route repairs fell from 6,118
to 4,887 and the design area by 1.3% (the earlier SLOTS = 12 placement,
judged at global route).

The routed layout read setup 18 ps worse than its global routes (20.7 ps
against 2.2 ps at SS). The tree and global-route repairs now keep 20 ps in
hand.

=================================  =========  =========  ==========  ==========
trial, judged at global route      setup SS   hold FF    hold cells  area
=================================  =========  =========  ==========  ==========
stock hold cells, hold margin 15   4.5 ps     15.0 ps    6,118       18,748 um2
stock hold cells, hold margin 5    11.1 ps    5.2 ps     4,993       18,649 um2
delay cells, hold margin 15        20.7 ps    15.0 ps    4,887       18,500 um2
delay cells, setup margin 20       33.6 ps    15.2 ps    5,024       18,619 um2
=================================  =========  =========  ==========  ==========

Areas include the 4,294 um2 of the SRAMs.

Timing after the tree
---------------------

The repair began at -2.2 ps of setup and -68.4 ps of hold, and added 3,059
hold cells and 2,315 buffers. The design area was then 18,239 um2. Placement
estimates with the built tree, one session for each mode and corner, with the
committed constraints:

=====  ======  ==========  ====  =======
mode   corner  WNS         TNS   hold
=====  ======  ==========  ====  =======
func   SS      +44.0 ps    0     23.0 ps
func   FF      +283.7 ps   0     14.9 ps
shift  SS      +952.7 ps   0     23.0 ps
shift  FF      +1074.0 ps  0     14.9 ps
=====  ======  ==========  ====  =======

Not checked here: the clock-pin slew at the typical corner and the skew at
the port registers, which sign-off judges.
