Release 1.2 change on the database of release 1.1
==================================================

Release 1.2 makes ERROR write-one-to-clear and gives ID[11:8] the metal
revision, by a metal-only change of release 1.1's routed database
(design plan, Release 1.2 change). ``make eco-route`` rebuilds the change
in 35 to 50 seconds at 8 threads from release 1.1's ``6_final.odb``: it
joins the spare cells by query, destroys the wires of every net whose pins
changed, routes them again incrementally and writes the final database,
netlist and DEF. The runs below were made in the working build, whose DEF of
release 1.1 is the release's (sha256 5007adb5), on 2026-12-24 and 25.
Slack figures of the stage are the flow's own on extracted parasitics,
sign-off figures those of ``signoff run signoff/novara_rpl_eco.toml``.

ECO stage
---------

The last stage used 65 spare cells of 11 groups and routed 115 nets again.
The router ended with no violation (8, 3 and 2 in its first passes) and
``check_antennas`` found no net or pin violation. Sign-off's frozen check
found no cell added, removed, resized or moved and 116 nets rerouted, and
the base layers, pins, pin order, outline and ports unchanged::

   PASS  frozen       12 of 12 items passed
           note: clock_tree: frozen.except allows 12 changes

Three hookups were decided on the stage's timing:

==============================================  ===================  ==================
choice                                          hold at FF (ps)      other figure
==============================================  ===================  ==================
all ten new flops on the ring leaf              7.8                  leaf slew 43 ps
mask flops on a spare buffer from the leaf      13.3 (kept)
``clear_armed`` between two matrix-row flops    -26.8                gated clock 90 ps
of chain 4                                                           later
``clear_armed`` on the shallow leaf nearest     -24.3                leaf 106 ps at FF
its group
``clear_armed`` on the acknowledge              11.5 (kept)
synchronizer's leaf, chain 4 at the slot
tracker
==============================================  ===================  ==================

Pairing each bit's pending and mask flops in one column of groups cut the
longest new link from 70 to 48 um. The review of the change (design review,
Review of the release 1.2 change) added ``clear_armed``, which took group
114 and raised the cell count from 61 to 65.

Ring clock spread
-----------------

``make check-skew`` on the changed layout fails on ``ring_clk``::

   ring_clk: 88 sinks (0 SRAM), latency 132.8 to 227.2 ps, skew 94.3 ps
   FAIL ring_clk skew 94.3 ps, target 30 ps

Release 1.1 read 2.6 ps over 78 sinks. The five mask flops stand 30 to 45 um
south of the ring's only ungated leaf and take their clock through
``spare_105_buf``. Three other hookups were tried on a copy of the stage:

===========================================  ===============  ===============
mask flops' clock                            ring skew at SS  hold at FF
===========================================  ===============  ===============
spare buffer from the leaf (kept)            94.3 ps          11.5 ps
the leaf itself                              34.8 ps          4.2 ps
spare buffer from two levels above the leaf  32.8 ps          5.9 ps
spare buffer from the ring clock's port      67.3 ps          -2.0 ps
===========================================  ===============  ===============

None reaches the plan's 30 ps aim, and each hookup nearer to it takes hold
margin. The ring runs at 4 ns, and its setup and hold close in both modes,
so the hookup with the most hold margin was kept and the spread stands on
the pending list. Sign-off's clock check passed (port skew 16.7 ps, clock
slew 51.1 ps at TT against 60).

Sign-off of the change's configuration
--------------------------------------

Before the release run the configuration was run in groups on the working
build, each with ``--record``: the layout, timing and decks (18 checks
passed, antenna not applicable), the function (lock, design, bench,
coverage, mutants, netlist simulation, rtl, size: 8 passed), power and IR
(2 passed), and lock, rebuilt, frozen and the metal-only goals. Figures:

==========================  ====================  ====================
figure                      release 1.1           release 1.2
==========================  ====================  ====================
setup func SS, TT, FF       +50.1, +202.9,        +50.0, +202.3,
                            +266.5 ps             +266.1 ps
setup shift SS, TT, FF      +971.7, +1,043.6,     +868.6, +977.5,
                            +1,082.5 ps           +1,034.5 ps
hold SS, TT, FF (both       +41.1, +23.8,         +29.8, +18.2,
modes)                      +12.9 ps              +9.4 ps
IR at 1.25 x virus power    VDD 2.28%, VSS 1.66%  VDD 2.28%, VSS 1.66%
other bump phase            VDD 1.78%, VSS 1.97%  VDD 1.78%, VSS 1.97%
power, virus workload       38.97 mW              38.98 mW
core_clk skew SS, FF        26.8, 23.5 ps         26.8, 23.5 ps
ring_clk skew SS, FF        2.6, 1.9 ps           94.3, 45.5 ps
clock slew at TT            40.8 ps               51.1 ps
placed instances            103,519               103,519
vias                        1,445,908             1,446,534
wire length                 1,164,341 um          1,165,914 um
router violations, DRC      0, 0                  0, 0
mutants                     28 of 30 and 1        29 of 30 and 1
                            equivalent, 19 of 20  equivalent, 20 of 20
                            and 1 equivalent      and 1 equivalent
coverage                    100%, 100%            100%, 100%
netlist simulation          24 of 24              24 of 24
==========================  ====================  ====================

The setup of the shift mode fell by the new crossing, whose bound of
1,176 ps it meets with 862 ps to spare. Hold at every corner fell by 3.5 to
11 ps: at FF the worst path is the new input from ``ring_in_flit[4]`` into
``clear_pending[4]``, whose flop stands beside the port buffer, and at SS
the hop of chain 15 from a pending flop to a mask flop behind the spare
buffer.

The project's own checks on the changed layout passed except the ring
spread above::

   SCAN PASS: 16 chains, 781 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 40000a02
   PASS SLVT 17.74% of cells, at most 28%
   PASS utilization 48.89%, 47 to 49% allowed

``make eco-view-check`` found release 1.2's model within 1.1 ps of the flat
block, with no arc of 300 optimistic by more than 0.5 ps at SS or FF.

``make eco-equivalence`` ran the equivalence checker on the changed netlist
against the changed RTL for 15 minutes at two threads and ended with no
answer (exit 2)::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It paired no register with the eleven new flops, which keep their spare
cell names, and looked only at points near its first open one. Sign-off's
``equiv`` (against ``make eco-synth``) and ``rtl`` checks passed on the same
netlist. The item stands on the pending list.

Not run
-------

The release run of release 1.1's configuration on this commit was not made
in this series. The four-state reset run on the changed netlist leaves
``scan_out`` out (``+stitched``), because the chains end on flops without
reset.
