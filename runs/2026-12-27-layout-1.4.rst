Layout of release 1.4
=====================

Release 1.4 brings the floorplan back within the outline rule of 47 to 49%
utilization. Release 1.3.2's floorplan holds 50.12% (``make check-util``),
so ``make signoff`` failed its own checks on every clean checkout. Two
changes make the room: the picker's round-robin start at age 15 is held as
a row index instead of two 128-row masks, and the die is the outline fixed
at the RTL freeze, 152.658 by 228.960 um (34,952.6 um2), the largest that
the die area limit of 34,953 um2 allows. Neither change alone is enough.

Utilization
-----------

``make check-util`` on the floorplan with scan, in um2:

===========================  ==============  ==============  ==============
netlist and outline          cells           utilization     result
===========================  ==============  ==============  ==============
1.3.2, 151.2 x 226.8 um      12,748.2        50.12%          FAIL
1.3.2, 152.658 x 228.96 um   12,748.2        49.18%          FAIL
1.4, 151.2 x 226.8 um        12,387.6        49.07%          FAIL (by sum)
1.4, 152.658 x 228.96 um     12,387.6        48.15%          PASS
===========================  ==============  ==============  ==============

The third row is the sum of the same cell, tap (146.6 um2) and macro
(4,293.7 um2) areas in the smaller die, not a run. After placement the
layout holds 51.50% (``make check-layout``, 47 to 53%), so the check no
longer needs the listed miss that release 1.3.1 gave it.

Synthesis at 1.052 ns (``make synth``, high effort):

======================  ==============  ==============
figure                  release 1.3.2   release 1.4
======================  ==============  ==============
cells                   88,417          85,151
registers               10,609          10,373
area                    15,930.1 um2    15,613.4 um2
estimate of the layout  -60 ps          -44 ps
======================  ==============  ==============

Synthesis at maximum effort gave 15,629.6 um2 and an estimate that meets
the clock, but its placement missed by 144.2 ps on the walker's stamp
registers (a 39.7 fF net behind ``u_reissue.g_lane[1].output_tag[7]``), and
the scan reordering after the tree stopped on chain 12 (``FLW-0975``). It
was not kept. On release 1.3.2's RTL two other draws of the synthesis
(seeds 1 and 2) gave more area, and the area goal 26 um2 less with an
estimate 45 ps worse.

Picker
------

The start of each thread is now the index of the last row picked at age 15.
In the cycle in which that pick is visible the index is read from the
pick's own index register, and it is held from then on, with a flag for the
state after reset in which every row is ahead. The picker keeps 236 fewer
flops, and the four row selections that loaded the masks are gone.
``make picker-start`` runs both forms side by side in random traffic, most
entries at age 15, for four seeds of one million cycles each; every pick,
index, bank, mask and clear matched, with about 1.65 million picks at age 15
and 100,000 cycles with the second pick below the first per seed. ``make
picker-start-bad`` fails on a start that never loads. The equivalence checker gave no answer
on the picker against release 1.3.2 (1,701 s, no relation found between the
two forms' registers). A proof of the pair with the start, the bank state
and the registered threads asserted equal, by induction (SymbiYosys with
yices, 20 minutes) and by property-directed reachability (abc pdr, stopped
at its 50-minute limit), gave no answer either. The change is therefore
judged by simulation and the bench, not proved, and the proof's script is
not kept.

Timing
------

Setup at SS in mode ``func`` by the flow's timing at 1.052 ns, in ps, with
the repair's area per period (``tools/repair_settings.tcl``):

==================  ===========  ===========  ===========  ==================
stage               default      20           30           30, default on
                                                           global routes
==================  ===========  ===========  ===========  ==================
placement, ideal    +1.9         +1.9         +1.9         +1.9
after the tree      -23.0        -0.9         +16.2        +16.2
global route        -26.4        -24.3        -9.9         -7.4
detailed route      -35.9        -31.3        -17.4        -26.8
after the last      -11.7        -5.2         +5.3         +0.3
repair
SLVT share          (not read)   31.96%       31.33%       24.33%
==================  ===========  ===========  ===========  ==================

Every repair had stopped with the picker's paths short, because a further
step gained less slack than it cost in area (RSZ-9933). The worst path runs
from the matrix's ``pickable_n`` and ``age_n`` registers through the ages
present and the row compares to ``u_cancel_picker.pick_index``, as in
release 1.3.2, and the tree costs it about 70 ps before repair, since the
matrix groups' gated branches reach their registers about 60 ps after the
picker's. With the setting in force on global routes as well, that repair
swapped about 9,400 cells to SLVT and the share ended above the limit of
28%, so the layout of record keeps the default there (last column). A
power recovery after the repair on global routes (``RECOVER_POWER``) was
tried instead and stopped with an error of the flow's script (STA-0103,
several corners loaded).

The layout of record, last column: hold at FF +16.2 ps, setup in mode
``shift`` +852.5 ps at SS, 369 tracks of global route overflow on 358
gcell edges, all with free tracks beside them, and no detailed routing
violation.
