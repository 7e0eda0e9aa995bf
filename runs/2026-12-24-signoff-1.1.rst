Sign-off of the release 1.1 layout
==================================

``make signoff`` ran the whole ``signoff`` command and the project's own
checks on the working build of commit a13e24d (layout DEF sha256 5007adb5,
GDS, views and SPEF rebuilt from it), 2026-12-24 from 17:33 to 19:20 UTC,
at four jobs. It is not the release run, which must start from a clean
checkout.

A first attempt at 17:19 was stopped after 20 minutes: a ``make
view-check`` started beside it found the flow's settings newer than the
tree and rebuilt the tree and the routing in the same build folder, which
left ``drc`` and ``lvs`` without a GDS. The rebuild gave the same DEF, and
the whole run was started again alone.

Verdict
-------

::

    SIGNOFF FAIL novara_rpl (not signed off): 28 passed; failed: record; open: goals;
    not applicable: frozen, antenna, levels, faults
    OPEN  goals        8 of 9 items passed
            die_area_um2 33650 (at most 30000)
    FAIL  record       16 of 22 items passed
            fail cell_area_um2: 13670, recorded as 14489 (within 290)
            fail power_mw: 38.966, recorded as 40.084 (within 0.802)

Every check of the layout, timing, IR drop, DRC, LVS, function and
equivalence passed. The die area bar of release 1.1 is on the pending list
(OPEN). ``record`` failed because ``runs/signoff.csv`` still held the figures
of release 1.0.1: die and cell area, power, synthesized cells and wire
length all moved with the smaller netlist and outline by more than 2%. The
figures were then recorded by ``signoff run --only
size,placement,routing,power --record``.

The project's own checks that ``make signoff`` runs after the command all
passed::

    PASS VDD: 11.49 mV at virus power, 14.37 mV (2.28%) at 1.25 times, limit 18.9 mV (3%)
    PASS VSS: 8.35 mV at virus power, 10.44 mV (1.66%) at 1.25 times, limit 18.9 mV (3%)
    PASS clock tree at SS
    PASS clock tree at FF
    PASS SLVT 17.74% of cells, at most 28%
    PASS utilization 48.89%, 47 to 49% allowed
    SCAN PASS: 16 chains, 781 shift cycles
    BIST PASS: twelve macros tested in 2673 core cycles
    X_RESET PASS: 215 core and 59 ring cycles checked

Figures
-------

==============================  ================  ================
figure                          release 1.0.1     release 1.1 work
==============================  ================  ================
die                             34,952.6 um2      33,650.2 um2
standard cells, placed          14,488.7 um2      13,669.5 um2
placed instances                107,137           103,519
synthesized cells               89,434            80,914
setup func SS, TT, FF           +50.1, +189.3,    +50.1, +202.9,
                                +259.6 ps         +266.5 ps
setup shift SS, TT, FF          +988.1, +1053.5,  +971.7, +1043.6,
                                +1088.6 ps        +1082.5 ps
hold SS, TT, FF                 +36.2, +24.4,     +41.1, +23.8,
                                +15.5 ps          +12.9 ps
power at the virus workload     40.08 mW          38.97 mW
IR at virus power, VDD          1.71%             1.82%
IR at 1.25 times, VDD / VSS     2.14% / 1.76%     2.28% / 1.66%
skew core_clk SS (check-skew)   51.3 ps           26.8 ps
mean clock arrival SS           339.2 ps          339.4 ps
port skew                       18.1 ps           16.7 ps
SLVT share                      20.01%            17.74%
wire length                     1.251 m           1.164 m
mutants                         29/30, 19/20      28/30 + 1 eq.,
                                                  19/20 + 1 eq.
coverage, lines and branches    100%, 100%        100%, 100%
==============================  ================  ================

The worst VDD drop at 1.25 times virus power sits on the supply pins of
``u_link_t1_odd`` at the south-east corner (2.28%), and the worst VSS drop on
``u_payload_t0_odd_lo`` in the north row (1.66%), both within 3%. Power fell
by 1.1 mW with the smaller logic. The SRAMs still draw their stated 22.4 mW
(23.0 mW with the clock pins' share), so the drop per rail moved little on
the smaller die.

``make ir-phase`` then solved the other bump phase, VSS at the centre, on
the same layout and power (20:00 UTC)::

    PASS VDD: 8.99 mV at virus power, 11.24 mV (1.78%) at 1.25 times, limit 18.9 mV (3%)
    PASS VSS: 9.95 mV at virus power, 12.44 mV (1.97%) at 1.25 times, limit 18.9 mV (3%)

``make view-check`` on the views of this layout found one arc of 300
optimistic by more than 0.5 ps (``scan_out[7]`` maximum output delay at SS,
0.6 ps), which stands on the pending list, and ``make sram-slack`` gave
66.1 ps for the SRAM read path at SS.

Not run here: the release run from a clean checkout, and the comparison of
the GDS and views with a second build.
