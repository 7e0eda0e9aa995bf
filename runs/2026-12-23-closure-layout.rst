Layout of the refusal RTL
=========================

The RTL with the reissue refusal and two reissues a cycle for one thread
(last RTL change 0f34e8a) was taken through ``make synth place cts route
gds`` three times. Synthesis, placement, tree, routing, ECO and final
reports each took under two minutes on 8 threads, about 10 minutes in all.

Synthesis
---------

89,446 cells besides the 12 SRAMs, 10,510 of them registers, against
87,836 and 10,423 for the RTL of the first freeze (+1.8%). The refusal
adds the lanes' tags, the relink request per bank and the second release
port of each bank's free map. ``make equivalence`` proved the netlist equal
to the RTL (exit 0).

First layout: setup short of the margin
---------------------------------------

The first layout kept the stages as they were. The routed database read
+10.3 ps of setup at SS (``func``), on a path from the matrix's wake ages to
the picker's pick index, whose launch came through a matrix group's clock
gate 66 ps later than the capture at the picker. The ECO step then had no
margin to hold and left the database as it was. With margins of 40 ps for
setup and 14 ps for hold, the same database went to +34.9 ps and +16.5 ps,
with 4,473 nets routed again and no router violation left. The margins are
now the flow's default (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``).

Second layout: outline not kept
-------------------------------

The floorplan sized the die from the measured cell area at 48%, so the
larger netlist grew it to 154.062 by 231.120 um (35,606.8 um2), above the
frozen 34,952.6 um2. This was found before the whole sign-off run got past
its first checks, and that run was stopped. The floorplan now takes the
frozen outline (``FLOORPLAN_OUTLINE``) and reports the utilization it
gives.

Final layout
------------

======================================  =======================================
figure                                  value
======================================  =======================================
die                                     152.658 x 228.960 um, 34,952.6 um2
utilization at the floorplan            48.52% (scan twins counted),
                                        48.95% by ``check-util``
placed instances                        107,129 (102,049 cells, 12 SRAMs,
                                        5,068 taps)
utilization after placement             51.86%
SLVT share (``check-slvt``)             19.05% of 111,537 cells
global route                            1,600 gcell edges over the adjusted
                                        capacity, all with free tracks;
                                        tightest gcell 113% at (55.9, 173.3) um
detailed route                          0 violations after the ECO
ECO                                     4,344 nets routed again
======================================  =======================================

Worst slack by stage, in ps, from one session for each mode and corner.
TNS was 0 everywhere.

======  ==============  =============  ===============  ==============
stage   func SS setup   func FF hold   shift SS setup   shift FF hold
======  ==============  =============  ===============  ==============
cts     48.7            13.8           986.8            13.8
grt     26.1            15.0           987.0            15.0
route   13.0            11.7           984.2            11.7
eco     34.2            16.6           984.3            16.6
======  ==============  =============  ===============  ==============

The congestion is higher than on the layout of the first freeze (350 edges
over the adjusted capacity), since the same outline now holds 1.8% more
cells. It lies in the matrix's north-west quarter and did not stop the
router.

Not met
-------

``check-skew`` fails on this tree as it did on the second layout. The
registers of ``core_clk`` arrive over about 60 ps at SS, and the SRAM
clock pins spread from 319 to 367 ps on the second layout. The tree
builder's own estimate was 10.1 ps, but its timer reported the registers
64.1 ps apart, so the spread comes with the gated branches of the tree and
not with routing. The aim of about 30 ps is missed. The hold margin at FF
(+16.6 ps) and the setup margin at SS are kept.
