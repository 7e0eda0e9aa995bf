Routing
=======

``make route`` took the tree to global routing, detailed routing, fill
cells, the ECO step and the final database in 116 s on 8 threads, and
``make gds`` merged the GDS in 15 s. Signals were held to M2 to M7 and clocks
to M4 to M7. The stage figures come from one session for each mode and
corner, on extracted wires from detailed routing on.

Global route
------------

No gcell edge ran out of tracks. The router keeps a quarter of each layer's
tracks in reserve, and 350 edges used 354 tracks of that reserve at the end
of the stage::

   [INFO GRT-9010] 350 gcell edges exceed the adjusted capacity by 354 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (115.1, 130.0) (117.4, 132.2) um: 113% of what detailed routing can fill; 3.1% of the die is above 100%.

The overflow column of runs.csv counts these edges at the end of global
routing. The congestion map puts nearly all of them between 100 and 150 um
from the west edge and 110 to 160 um from the south edge, in the list
manager east of the matrix, on every layer from M3 to M7. The placed design
alone, routed without the tree, already used 209 reserve tracks on 206 edges
there, with its tightest gcell at (119.7, 133.4) um (112%). The congestion
therefore comes with the placement. The tree and the repairs add the rest.

Each placement draw puts the crowded gcells somewhere else. On the earlier
SLOTS = 12 placement they lay in front of the west edge, 10 to 50 um in and
20 to 100 um up, where the matrix's southern rows meet the payload and
reissue pins of thread 1, and three changes were judged there:

======================================  ==========  ========  ==========
trial on the earlier placement          edges over  tightest  setup SS
                                        reserve               (routed)
======================================  ==========  ========  ==========
stock hold cells                        770         113%      3.6 ps
delay cells for hold                    509         112%      2.2 ps
delay cells, 20 ps setup margin         891         115%      23.6 ps
as above, placement density 0.45        273         107%      21.8 ps
======================================  ==========  ========  ==========

In runs.csv these trials are the runs ending in ``stock``, ``delay``,
``margin`` and ``density``, and a trial with a 5 ps hold margin ends in
``hold5``. The density trial changes a placement setting (0.60 in the flow)
and was run in a separate folder. Its remaining edges lay at the west ends of
the two SRAM rows, where the payload and reissue wires reach the SRAM
channels on M4 and M6. It was not repeated on the final placement.

Detailed route
--------------

The router's count of violations fell to zero in the seventh iteration, in
about 30 s on 8 threads (20,804, 7,526, 3,650, 2,271, 1,436, 278, 0). The kit
has no antenna rules, and check_antennas found nothing after global and
detailed routing. Fill cells were placed in every row.

ECO
---

The ECO step found no setup or hold miss on the routed database and left it
as it was (``eco before: setup 34.3 hold 12.0``). Its repair path was run once
on the SLOTS = 16 layout with margins of 40 ps for setup and 14 ps for hold,
to see it work: 1,024 hold cells and 133 resized cells, 4,565 nets routed
again, no router violation left, setup from 24.2 to 35.9 ps (short of the
40 ps asked for) and hold from 10.4 to 16.7 ps.

Timing by stage
---------------

Worst setup and hold slack, in ps. TNS was 0 at every stage, mode and corner.

=====  ========  ========  ========  ========  ========  ========  ========  ========
stage  func SS   func SS   func FF   func FF   shift SS  shift SS  shift FF  shift FF
       setup     hold      setup     hold      setup     hold      setup     hold
=====  ========  ========  ========  ========  ========  ========  ========  ========
cts    44.0      23.0      283.7     14.9      952.7     23.0      1074.0    14.9
grt    36.9      33.0      274.2     15.0      963.7     33.0      1078.4    15.0
route  34.3      23.0      284.5     10.7      968.1     23.0      1080.1    10.7
final  34.3      23.0      284.5     10.7      968.1     23.0      1080.1    10.7
=====  ========  ========  ========  ========  ========  ========  ========  ========

The latest path runs from the matrix's age register
``u_matrix.g_group[2].age_q[44]`` to the cancel picker's
``u_cancel_picker.pick_index[23]``. The earliest hold end at FF is a park payload register
(``u_list_manager.g_bank[2].u_bank.park_payload[101]$_DFF_P_/D``).

The design area (cells and SRAMs) is 18,479 um2 from global routing on. The
SLVT share is 20.5% of 106,000 cells.

The flow's own drop analysis, fed over every top strap, read 1.30% on VDD and
1.38% on VSS. That is not the sign-off figure, which feeds the grid at the
bumps.

On the layout of the earlier placement with delay cells and the setup margin,
sign-off's own extraction read setup 39.9 ps and hold 10.5 ps where these
sessions read 23.6 and 11.1 ps.
