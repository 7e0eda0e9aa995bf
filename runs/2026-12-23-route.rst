Routing of the SLOTS = 12 layout
================================

``make route`` took the tree of the same day to global routing, detailed
routing, fill cells, the ECO step and the final database in 135 s on 8
threads, and ``make gds`` merged the GDS in 15 s. Signals were held to M2 to
M7 and clocks to M4 to M7. The stage figures come from one session for each
mode and corner, on extracted wires from detailed routing on.

Global route
------------

No gcell edge ran out of tracks. The router keeps a quarter of each layer's
tracks in reserve, and 891 edges used 924 tracks of that reserve at the end
of the stage, almost all of them horizontal (M4, then M6 and M2)::

   [INFO GRT-9010] 891 gcell edges exceed the adjusted capacity by 924 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (26.2, 73.0) (28.5, 75.2) um: 115% of what detailed routing can fill; 5.1% of the die is above 100%.

The overflow column of runs.csv counts these edges at the end of global
routing. The congestion map puts them in two places: a band 10 to 50 um from
the west edge between 20 and 100 um from the south edge, where the matrix's
southern rows meet the payload and reissue pins of thread 1, and a diagonal
from (50, 90) to (80, 160) um. The placed design alone, routed without the
tree, already used 499 reserve tracks on 479 edges with the same tightest
gcell (112%). The cause is therefore the placement density in front of the
west edge. The tree and the repairs add the rest, among them the hold cells of the
input ports, which stand at that edge.

Three changes were judged against the first row of this table:

=====================================  ===========  ==========  ===========
trial                                  edges over   tightest    setup SS
                                       reserve                  (routed)
=====================================  ===========  ==========  ===========
stock hold cells                       770          113%        3.6 ps
delay cells for hold                   509          112%        2.2 ps
delay cells, 20 ps setup margin        891          115%        23.6 ps
as above, placement density 0.45       273          107%        21.8 ps
=====================================  ===========  ==========  ===========

In runs.csv these trials are the runs ending in ``stock``, ``delay``,
``margin`` and ``density``, and a trial with a 5 ps hold margin ends in
``hold5``. The last trial changes a placement setting and was run in a
separate folder. Its remaining edges lie at the west ends of the
two SRAM rows, where the payload and reissue wires reach the SRAM channels on
M4 and M6.

Detailed route
--------------

The router's count of violations fell to zero in the seventh iteration, in
48 s on 8 threads (22,442, 9,075, 4,660, 2,979, 1,985, 438, 0). The kit has no
antenna rules, and check_antennas found nothing after global and detailed
routing. Fill cells were placed in every row.

ECO
---

The ECO step found no setup or hold miss on the routed database and left it
as it was (``eco before: setup 2.2 hold 9.5`` on the stage without the setup
margin, 23.6 and 11.1 ps with it). Its repair path was run once on the
SLOTS = 16 layout with margins of 40 ps for setup and 14 ps for hold, to see
it work: 1,024 hold cells and 133 resized cells, 4,565 nets routed again, no
router violation left, setup from 24.2 to 35.9 ps (short of the 40 ps asked
for) and hold from 10.4 to 16.7 ps.

Timing by stage
---------------

Worst setup and hold slack and setup TNS, in ps. TNS was 0 everywhere.

=====  ========  ========  ========  ========  ========  ========  ========  ========
stage  func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
       setup     hold      setup     hold      setup     hold      setup     hold
=====  ========  ========  ========  ========  ========  ========  ========  ========
cts    46.7      23.9      256.3     15.0      949.0     23.9      1073.0    15.0
grt    33.6      27.1      259.3     15.2      954.6     27.1      1075.1    15.2
route  23.6      11.6      250.2     11.1      958.0     11.6      1076.6    11.1
final  23.6      11.6      250.2     11.1      958.0     11.6      1076.6    11.1
=====  ========  ========  ========  ========  ========  ========  ========  ========

The latest path runs from the matrix's age register
``u_matrix.g_group[0].age_q[24]`` to the cancel picker's
``u_cancel_picker.pick_index[9]``, 40 cells deep. The earliest hold end is a
scan input (``u_cancel_picker.thread[101]$_DFF_P_/SI``).

The flow's own drop analysis, fed over every top strap, read 1.18% on VDD and
1.31% on VSS. That is not the sign-off figure, which feeds the grid at the
bumps.
