Release 1.1
===========

Release 1.1 of Novara-RPL is commit 52fd282. It keeps the function of
release 1.0.1 at every port and in every cycle and recovers area: smaller
units, an outline of 149.796 by 224.64 um, spare cells, reissue lanes fenced
beside their pins and a clock tree that balances the SRAM clock pins
against the registers. The release run was ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff_release`` in a clean
checkout of that commit with an empty build folder, alone on the machine, on
2026-12-24:

====================================  ===============  =========================
step                                  time (UTC)       duration
====================================  ===============  =========================
synthesis, layout, GDS, views         20:50 to 20:59   9 minutes
``signoff run ... --release -j 4``    20:59 to 22:33   5,644 s (1 h 34 min)
the project's own checks              22:33 to 22:38   5 minutes
====================================  ===============  =========================

A first attempt from 20:30 ran in a checkout from which the ``lock`` check
found no locked files to compare, so that check read not applicable. It was
stopped at 20:49, after its rebuild had given the same DEF (sha256
5007adb5), and started again where ``lock`` compares.

Verdict
-------

The sign-off command's last lines::

   FAIL  goals        8 of 9 items passed, 0 s
           fail die_area_um2: 33650 (at most 30000) [open: 33,650.2 um2 against the release's bar of 30,000 um2; ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL novara_rpl (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Release 1.1 is not signed off. Every other check passed: lock, rebuilt,
layout, timing at every corner and mode, IR drop, DRC, LVS, equivalence,
bench, coverage, mutants and netlist simulation, and ``record`` found every
figure of ``runs/signoff.csv``. The one failed item is the release's own
goal on the die area, which stands on the pending list after three attempts
(design plan, Area). A release run counts a pending item as failed, so the
run cannot end in SIGNOFF PASS while the goal is missed. Release 1.0.1
(commit 1dcea7f) stays the signed-off release.

The ``make`` command then ran the project's own checks, each to its end,
and all passed; it exited with status 2 because the sign-off command had
failed::

   PASS VDD: 11.49 mV at virus power, 14.37 mV (2.28%) at 1.25 times, limit 18.9 mV (3%), worst of 231490 pins at u_link_t1_odd.u_macro (145.6160, 21.1680) um
   PASS VSS: 8.35 mV at virus power, 10.44 mV (1.66%) at 1.25 times, limit 18.9 mV (3%), worst of 231490 pins at u_payload_t0_odd_lo.u_macro (95.5720, 213.4560) um
   core_clk: 10276 sinks (12 SRAM), latency 338.3 to 365.1 ps, skew 26.8 ps
   PASS clock tree at SS
   core_clk: 10276 sinks (12 SRAM), latency 173.2 to 196.6 ps, skew 23.5 ps
   PASS clock tree at FF
   PASS SLVT 17.74% of cells, at most 28%
   PASS utilization 48.89%, 47 to 49% allowed
   SCAN PASS: 16 chains, 781 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 40000a02

Targets
-------

"release" is the sign-off command's run above, and a check's name is the
project's own check run by the same ``make signoff``. The last rows (view
check, SRAM read path, other bump phase) come from runs on the working build
of commit a13e24d (``runs/2026-12-24-signoff-1.1.rst``), whose DEF, netlist,
SPEF at each corner and views equal the release build's byte for byte.

=============================  =======================  ==================================  ==================
target                         goal                     result                              run
=============================  =======================  ==================================  ==================
die area                       at most 30,000 um2       33,650.2 um2 (missed, pending)      release, goals
                               (release 1.1); 34,953
                               (locked)
outline                        west edge 1.5 times the  149.796 x 224.64 um, ratio 1.4996   release, goals
                               north edge
utilization                    48% (47 to 49%)          48.89% at the floorplan with scan   check-util
spare cells                    about 1% of the cells    118 groups, 1,062 cells, 117.0 um2  area, rebuilt
core clock, setup at SS        1.176 ns, slack >= 0     +50.1 ps (func), +971.7 ps (shift)  release, slack
setup at TT and FF, func       slack >= 0               +202.9 ps, +266.5 ps                release, slack
setup at TT and FF, shift      slack >= 0               +1043.6 ps, +1082.5 ps              release, slack
hold, every corner             slack >= 0               +12.9 ps at FF (both modes), +23.8  release, slack
                                                        ps at TT, +41.1 ps at SS
IR drop at virus power         2.4% (limit)             VDD 1.82% (11.5 mV), VSS 1.33%      release, ir
                                                        (8.4 mV)
IR drop at 1.25 x virus power  3% on each rail          VDD 2.28%, VSS 1.66%                check-ir
SLVT share                     at most 28% of cells     17.74% routed                       check-slvt
signals through M7             no signal above M7       wires on M2 to M7 only              release, routing
picks a cycle                  at least 4.0             4.00                                release, bench
reissues a cycle               at least 2.0             2.00                                release, bench
one thread's reissues a cycle  at least 2.0             2.00                                release, bench
miss to cancel                 at most 3 cycles         3                                   release, bench
fill to first reissue          at most 5 cycles         4                                   release, bench
mutants caught                 26 of 30, 14 of 20       28 of 30 and 1 equivalent, 19 of    release, mutants
                                                        20 and 1 equivalent
coverage                       90% lines and branches   100% lines, 100% branches           release, coverage
clock skew, core_clk at SS     about 30 ps, every sink  26.8 ps (registers 338.3 to 363.4   check-skew
                                                        ps, SRAMs 347.0 to 365.1 ps)
clock skew, core_clk at FF     about 30 ps              23.5 ps                             check-skew
insertion delay at SS, FF      about 450 ps at SS       365.1 ps, 196.6 ps                  check-skew
scan shift, final netlist      16 chains flushed        passed (781 shift cycles)           scan-sim
BIST, final netlist            all twelve macros pass   passed (2,673 core cycles)          bist-sim
no unknown control output      after reset, idle        passed                              x-reset
power at the virus workload    (reported)               38.97 mW, 22.99 mW of it the SRAMs  release, power
placed instances               (reported)               103,519                             release, size
Liberty model against block    no arc optimistic by     1 of 300 (``scan_out[7]`` at SS,    view-check
                               more than 0.5 ps         0.6 ps; pending)
SRAM read path at SS           slack >= 0 (estimate)    +66.1 ps                            sram-slack
other bump phase, 1.25 x       3% on each rail          VDD 1.78%, VSS 1.97% (VSS bumps at  ir-phase
                                                        the centre)
=============================  =======================  ==================================  ==================

The worst paths of the release run:

====================  =======  ==========================================================================
check                 slack    path
====================  =======  ==========================================================================
setup func SS         +50.1    ``u_cancel_picker.thread[8]`` to ``u_cancel_picker.pick_index[22]``
setup func TT, FF     +202.9,  ``dc_fill_id[6]`` to ``u_list_manager.g_bank[0].u_bank.park_pending[15]``
                      +266.5
setup shift, all      +971.7   ``u_ring_node.start_request`` to the first stage of its synchronizer
                               (ring clock to core clock)
hold SS               +41.1    ``u_reissue.g_lane[1].g_slot[1].payload_q[12]`` to
                               ``u_reissue.g_lane[1].output_payload[8]``
hold TT               +23.8    ``ring_in_flit[38]`` to ``u_ring_node.ring_out_flit[38]``
hold FF               +12.9    ``u_reissue.g_lane[1].g_slot[0].payload_q[87]`` to
                               ``u_reissue.g_lane[1].g_slot[1].payload_q[112]``
====================  =======  ==========================================================================

Release 1.0.1 against release 1.1
---------------------------------

Figures of release 1.0.1 are from its release run
(``runs/2026-12-24-release-1.0.1.rst``) and from ``make area`` on its DEF
(sha256 3aa847ec); those of release 1.1 from the run above and ``make area``
on its DEF (sha256 5007adb5).

==============================  ================  ================  ==========
figure                          release 1.0.1     release 1.1       change
==============================  ================  ================  ==========
die                             34,952.6 um2      33,650.2 um2      -3.7%
outline                         152.658 x         149.796 x
                                228.960 um        224.64 um
utilization at the floorplan    48.95%            48.89%
standard cells with scan        12,666.5 um2      11,901.0 um2      -6.0%
standard cells, routed          14,636.4 um2      13,807.5 um2      -5.7%
flops                           10,510            10,342            -168
placed instances                107,137           103,519           -3.4%
power at the virus workload     40.08 mW          38.97 mW          -2.8%
setup func SS, TT, FF           +50.1, +189.3,    +50.1, +202.9,
                                +259.6 ps         +266.5 ps
setup shift SS                  +988.1 ps         +971.7 ps
hold SS, TT, FF                 +36.2, +24.4,     +41.1, +23.8,
                                +15.5 ps          +12.9 ps
IR at virus power, VDD / VSS    1.71% / 1.41%     1.82% / 1.33%
IR at 1.25 times, VDD / VSS     2.14% / 1.76%     2.28% / 1.66%
IR other phase, VDD / VSS       1.81% / 2.16%     1.78% / 1.97%
skew core_clk SS, FF            51.3, 29.1 ps     26.8, 23.5 ps
insertion delay SS, FF          370.3, 203.0 ps   365.1, 196.6 ps
port skew                       18.1 ps           16.7 ps
SLVT share                      20.01%            17.74%
wire length                     1.251 m           1.164 m           -6.9%
==============================  ================  ================  ==========

Standard cells by class (``make area``), at the floorplan with scan and on
the final layout, in um2:

=====================  ===========  ===========  ===========  ===========
class                  1.0.1 floor  1.1 floor    1.0.1 final  1.1 final
=====================  ===========  ===========  ===========  ===========
scan flops             3,831.0      3,771.6      3,831.4      3,771.6
clock gates            8.4          8.4          8.4          8.4
logic                  8,171.4      7,611.5      8,382.5      7,758.0
buffers and inverters  656          511.2        1,503.3      1,295.7
hold cells             0            0.7          603.3        604.0
clock tree             0            0            159.8        114.8
spare cells            0            117.0        0            117.0
taps                   147.8        138.0        147.8        138.0
total                  12,814.3     12,158.4     14,636.4     13,807.5
=====================  ===========  ===========  ===========  ===========

Units synthesized one by one at medium effort (``make synth-units``, design
plan, Area) and their registers in the final layout (``make area``):

====================  ===========  ===========  =============  =============
unit                  1.0.1 (um2)  1.1 (um2)    1.0.1 flops    1.1 flops
====================  ===========  ===========  =============  =============
matrix                6,305        6,440        5,372          5,244
cancel picker         2,538        1,918        294            294
list banks (four)     1,752        1,594        3,454 with     3,412 with
list walkers (two)    439          380          the manager    the manager
list manager          244          300
reissue path          411          408          833            835
slot tracker          216          218          380            380
====================  ===========  ===========  =============  =============

Unit synthesis keeps module borders, so the matrix reads larger in 1.1
while the flat netlist is smaller. Savings of each recovery are in the
design plan, Area: picker age compare 388 um2, grouped counts 214, matrix
inverted storage 118 at unit level and none flat, the cancelled bit 47
flat, list payloads per lane 85, the shared release register 9, the free
map search 53, reissue slots 20; the flat synthesis fell by 753 um2, from
16,028 to 15,275 um2.

Checksums
---------

``make release-hashes`` on the release build (SHA-256)::

   2bcd06421427c79f814174f85e3212c83b1bbab92e6f3cb21313933c2ce6c976  novara_rpl.gds
   059728d457926397d611b5a30c5235b5a39482ef65320c950429613120f5cb56  novara_rpl.v
   ee2b2851cfe5144a9163fe72c372df93b9bcb69c7e5cfb0cdcadadaa787159ac  novara_rpl_SS.spef
   85f4f6e273c0548c71112b6fe23470c77ac5723a5fc6e321cd566e98843ac0f4  novara_rpl_TT.spef
   6d4d34ebfa49a04d8706299bda2c7e342ef0eaa40a0f60cd63eb743a8119a641  novara_rpl_FF.spef

The routed DEF is ``5007adb510eb234b148ebae550b6cfb84ef0de020bcd868c05c4d2853ab337ca``.

The committed hand-off views (LEF, Liberty at SS, TT and FF, SDC of both
modes, the spare cell list) equal the ones this run built (``rebuilt``, 7
of 7, and ``cmp`` of each file).

Clean rebuild
-------------

The clean checkout rebuilt the DEF, netlist, SPEF at every corner, views and
GDS of the working build (``build/`` of the later commits, which change only
documents and run records) byte for byte, so the release has one set of
checksums. The layout picture, the unit-coloured floorplan picture and the
IR maps of the plan and the integration notes were drawn from that working
build.

Not checked
-----------

What the release run did not judge, from its notes and the checks that did
not apply:

- ``antenna``: the kit has no antenna rules. ``levels``: one level, no
  hardened block. ``faults``: no fault is listed. ``frozen``: nothing is
  frozen in the configuration.
- DRC ran on 69 of the die's 345 windows; 77,614 markers in 13 rules that
  the kit's stock blocks break too were not judged. The SRAMs are black
  boxes taken as their LEF pins in DRC and LVS.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck, and no device was extracted.
- Equivalence (netlist and RTL) was compared with ``scan_en`` at 0 only,
  and the sixteen scan outputs were not compared; the scan simulation on
  the netlist covers the chains.
- Crossings: structure only; the shift mode was not searched.
- Paths that touch the SRAMs are estimates, since their timing views are
  typical only; their power is the stated figure, so power and IR drop are
  estimates too. The IR analysis is static with ideal supplies at the bump
  points; glitch power is left out.
- One set of RC rules serves the slow and the fast corner. Nets with a
  non-default rule were held to the LEF's spacing. Neither Liberty nor the
  constraints limit fanout.
- The RTL of 1.1 was not proved equal to that of 1.0.1 as a whole (no
  answer in 3,000 s); the cancel picker was (``make equivalence-release``).
- ``make view-check``, ``make sram-slack`` and ``make ir-phase`` were not
  repeated on the release build (see Targets).

Open
----

- Die area 33,650.2 um2 against the release's bar of 30,000 um2, on the
  pending list. The least area of the function bounds the die at 30,190 to
  32,180 um2 at 48% (design plan, Area).
- The timing model reads the maximum output delay of ``scan_out[7]`` at SS
  0.6 ps earlier than the flat block, against 0.5 ps allowed (1 of 300
  arcs), on the pending list. The arc's load table starts at the block's
  own 24 fF on that output and steps to 46 and 92 fF, and the delay between
  the first two points is not linear. The shift path has 5 ns of budget.
- Three mutants survive the locked bench (24, 30 and 107, design review,
  Mutants of release 1.1); two can change the pick order in cases that the
  bench does not make. Their tests wait for a release in which the bench
  may change.
- The SRAM timing and power are estimates (integration notes, SRAM timing
  and power).
- The reference model does not check the walk order between list pairs in
  random traffic (design review, V-4).
