Area of release 1.1
===================

Release 1.1 aims at a die of at most 30,000 um2 with the function of
release 1.0.1 unchanged at every port. The runs below measured where the
area of 1.0.1 goes, tried three kinds of recovery and froze the outline at
the best netlist. The derivations stand in the design plan, section Area.

Analysis of release 1.0.1
-------------------------

``make area`` on the final layout of release 1.0.1 (DEF sha256 3aa847ec)
and on its floorplan with scan, and ``make synth-units`` on its RTL (commit
0f34e8a), gave the tables of the plan. Lines of the reports::

    class                       cells   area_um2   share
    scan flops                  10510     3831.0   29.9%
    logic                       65439     8171.4   63.8%
    standard cells              94502    12814.3

    rpl_matrix                1    46859     6305.3       1566.6
    rpl_cancel_picker         1    23309     2538.4         85.7
    rpl_list_bank             4    12550     1751.6        803.6

The hold cells of the final layout were traced from each cell to its first
other load and back to its source in the routed netlist: 4,043 on scan paths
into SI pins, 2,599 on paths from input ports and 3,085 between registers,
of 9,727 in all. The trace was a one-off script and is not kept.

Synthesis settings
------------------

Each trial is ``make synth SYNTH_TRIAL=... SYNTH_DIR=build/synth_TRIAL`` on
the RTL of release 1.0.1, against the flat netlist of ``make synth`` (16,028
um2 with the SRAMs' 4,128 um2 of Liberty area).

=====================================  ==========  =======  ===========
trial                                  area (um2)  change   est. slack
=====================================  ==========  =======  ===========
release 1.0.1                          16,028      --       -276.5 ps
area goal (``area``)                   15,994      -34      -236.5 ps
no timing bound (``free``)             15,883      -145     none
registers free to merge (``merge``)    16,011      -18      -271.7 ps
inferred clock gates (``gates``)       15,941      -88      -264.3 ps
=====================================  ==========  =======  ===========

No setting reaches 1.2% of
the cells, and the free trial shows that the RTL of 1.0.1 spends only 145
um2 on timing. The gate trial put 212 clock gates on 1,318 register bits,
each a new branch of the tree, and was not taken for 0.5%.

Logic of the units
------------------

Each change was built on its own branch, measured by ``make synth-units``
and ``make synth``, and run through the bench before it was kept. The flat
figures of the merged RTL come from ``make synth`` on commit cb0b932.

==========================================  ==========  ==========
RTL                                         flat (um2)  flops
==========================================  ==========  ==========
release 1.0.1                               16,028.2    10,510
matrix inverted storage                     16,030.7    10,510
list manager, banks, walkers, reissue       15,968.6    10,468
matrix, lists and the cancelled bit         15,962.0    10,342
all, the cancel picker included             15,274.9    10,342
==========================================  ==========  ==========

At the floorplan the standard cells with scan fall from 12,666.5 to 11,901.0
um2 (6.0%), and the worst path by synthesis's estimate moves from -276.5 to
-241.2 ps (the FLOW-040 estimate of the layout meets the clock with 7 ps).

State and encoding
------------------

Folding the matrix's back-to-back registers (132 flops) into W0 gave 6,371.6
um2 for the matrix at medium effort against 6,305.3, and -305.2 ps of worst
slack in the flat synthesis, so it was dropped. Registering the four one-hot
pick vectors in place of the index decoders gave 2,084 um2 for the picker
against 1,923. The cancelled bit was kept (47 um2 in the flat synthesis).
Encoded slot pipelines, a shared decode of the release addresses and clock
gates on the list pointers were estimated at 34, 60 and 40 um2 and not built,
because each lengthens W1 or adds wiring or gates in the list column.

Function
--------

``make signoff-function`` on the merged RTL passed bench (16 of 16, figures
3, 4, 4, 2, 2 and 3,473 cycles as in 1.0.1), coverage (100% lines and
branches) and mutants (28 of 30 with one equivalent, 19 of 20 with one
equivalent). The survivors are listed in the design review, section Mutants
of release 1.1.

``make equivalence-release`` proved the cancel picker of the new RTL equal
to a synthesis of the picker of commit 1dcea7f, power-up for power-up with
the registers free, in 74 s. ``make equivalence-release-bad`` fails on a copy
whose idle output is broken (not equivalent at ``picks_idle``).

The matrix alone was not proved. From reset its comparison found a
difference at ``rows_idle`` whose witness drives a miss slot without a fill
ID and several fill IDs on one port, which the slot tracker never gives, so
the difference needs inputs that the unit cannot see. A comparison of the
whole design against the RTL of 1.0.1 from reset gave no answer within
3,000 s. The bench and its reference model stay the judge of the matrix and
list changes.

Outline
-------

With 11,901.0 um2 of scan cells and 118 spare groups (117.0 um2), the
floorplan script's nearest outline to 48% is 151.2 by 226.8 um (34,292.2
um2, 48.00% by ``check-util``), and the next smaller one on the grids is
149.796 by 224.64 um (33,650.2 um2, 48.89%). The smaller one is frozen. The
release's bar of 30,000 um2 is missed by 12%, and stays on the pending list.

========================  ==============  ==============
figure                    release 1.0.1   release 1.1
========================  ==============  ==============
die (um2)                 34,952.6        33,650.2
utilization (check-util)  48.95%          48.89%
cells with scan (um2)     12,666.5        11,901.0
spare cells (um2)         0               117.0
flops                     10,510          10,342
========================  ==============  ==============
