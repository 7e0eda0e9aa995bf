Layout of release 1.3.1
=======================

Release 1.3.1 repairs four rules of the interface specification in the RTL
and bounds the two crossings of the status handshake, so its layout is a new
run from synthesis with the flow, outline and settings of release 1.3 (core
clock 1.052 ns in synthesis and every repair, outline 151.2 by 226.8 um).
The layout of record is built from commit 3ae557c's RTL and constraints by
``make gds`` at eight threads in an empty build folder.

The repairs:

- the refill of the load reserves gives one free slot a cycle to every port
  whose reserve is short, in turn when too few are free
  (``rpl_slot_tracker``);
- the picker opens a bank on the bank's credit alone, which already counts
  the pick visible in the cycle (``rpl_cancel_picker``, ``rpl_list_bank``);
- a relink waits until every pick shown into its bank has been parked
  (``rpl_list_bank``);
- saturated ages are taken in round robin by index from after the thread's
  last pick at age 15 (``rpl_cancel_picker``).

Picker
------

The first form of the round robin (commit 820967d) ranked every row on 17
levels, the ages below 15 and age 15 behind and ahead of the start. The
split at age 15 then sat on the path through the ages present and the row
compare, and synthesis estimated a miss of 148 ps at 1.052 ns against 4 ps
to spare for release 1.3. The form kept (commit e91b2a0) leaves release
1.3's age order alone and counts the saturated rows at or after the start
apart from it, straight from the candidates. The first and second picks take
those rows only when age 15 is the oldest age present, which adds one
selection after release 1.3's path. The start register, a mask of the rows
after the last pick at age 15, takes its next value from the saturated
counts, which settle early. ``make equivalence-release
RELEASE_COMMIT=820967d RELEASE_RESET=rst=1`` compares the two forms.

============================  ================  ================  ================
synthesis at 1.052 ns         release 1.3       first form        form kept
============================  ================  ================  ================
cells                         81,807            85,569            88,589
area                          15,273.5 um2      15,651.9 um2      15,966.2 um2
estimate of the layout        +4 ps             -148 ps           +2 ps
latest path ends at           walker stamp      picker start      ``pick_index``
============================  ================  ================  ================

The layout's own synthesis, after the handshake bound was added to the
constraints, gave 88,417 cells and 15,930.1 um2, with an estimate 60 ps
short that the layout did not bear out.

A third form kept the start as a 7-bit index of the last row picked at age
15, taken from the pick's own index register in the cycle in which the pick
is visible, in place of the 256 mask bits. Synthesis gave 84,922 cells and
15,610.9 um2 (48.58% at the floorplan by the flow's estimate, against
49.56%). Its placement missed by 80.1 ps on the walker's stamp registers
behind the link SRAMs, whose logic is unchanged, and the scan reordering
after the tree stopped on chain 12, whose output stretch held one inverter
(``FLW-0975`` of ``flow/scan_order.tcl``). The form was not kept, and the
reordering's stop on an odd stretch is an open weakness of the flow.

Result
------

Setup at SS and hold at FF in mode ``func`` by the flow's timing at
1.052 ns, in ps. Release 1.3's stages up to detailed routing are those of
L2, whose global routes the clean build of L3 repeats (run record Layout of
the 950 MHz grade):

============================  =======================  =======================
stage                         release 1.3              release 1.3.1
============================  =======================  =======================
placement, ideal clocks       -86.1                    +18.5
after the tree                +3.7                     +13.1
global route                  -29.3 (TNS -373.6)       -8.5 (TNS -76.0)
detailed route                -34.5 (TNS -428.0)       +0.1
after the last repair         +3.3, hold +15.0         +33.5, hold +16.1
global route overflow         277 tracks               323 tracks on 319 edges
detailed route violations     0                        0
hold cells (``hold<N>``)      4,341                    3,692
============================  =======================  =======================

Every overflowing gcell edge had free tracks beside it, and detailed
routing ended clean. The worst path after the last repair runs into
``u_cancel_picker.pick_index[7]``::

   u_cancel_picker.pick_index[7]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R) 1318.6 1285.2   33.5 (MET)

The two bounded crossings of the status handshake, 195 ps each, after the
last repair at SS (required time less setup and uncertainty, then the
arrival)::

   u_ring_core.u_status_ack_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  166.2  112.4   53.8 (MET)
   u_ring_node.u_status_request_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  171.3   61.4  109.9 (MET)

Hold cells by path on the final layout (``make hold-cells``): 642 on scan
paths, 2,648 on input paths, none on output paths and 402 between
registers.

Utilization
-----------

The outline stays release 1.3's. The repairs and the sizing of the picker's
path add 657 um2 of cells at synthesis, so the floorplan holds 12,748.2 um2
of cells, 146.6 um2 of taps and 4,293.7 um2 of macros in 34,292.2 um2:
50.12% by ``make check-util``, which allows 47 to 49% and fails. Release 1.3
measured 48.02%. The locked die area of 34,953 um2 would give 49.17% and
still fail, so the miss stands as an open item rather than a new outline.
After placement the layout holds 53.89% (``make check-layout``), against
the 47 to 53% that the check allows for the port and repair buffers. The
check lists this as a miss up to 54.5% and fails above it, so that CI still
holds the placement to a bound, and ``make check-layout-bad`` shows it
failing on the same placement with a die 3% narrower (55.55%).

Unchecked here
--------------

The figures above are the flow's. Sign-off's figures of the same layout are
in the release record.
