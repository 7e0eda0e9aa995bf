Release 1.3.1
=============

Release 1.3.1 of Novara-RPL is commit 1fc286c: release 1.3's two speed
grades, 850 MHz (core clock 1.176 ns) and 950 MHz (1.052 ns), in one new
layout with four repairs of the RTL and a bound on the status handshake's
crossings. ``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout
of 1fc286c under ``/work`` on 2026-12-26, with the sign-off command at four
jobs:

=========================================  ===============  ====================
step                                       time (UTC)       duration
=========================================  ===============  ====================
synthesis, layout, GDS and views           05:03 to 05:15   11 minutes
sign-off, 950 MHz configuration            06:02 to 08:27   8,761 s
sign-off, 850 MHz configuration            08:04 on         not ended
sign-off, 850 MHz configuration, again     09:16 to 10:29   stopped (gatesim
                                                            had failed)
the project's own checks, hold cells       08:30 to 08:33   3 minutes
the other bump phase at 950 MHz            07:06 to 07:45   39 minutes
=========================================  ===============  ====================

The layout was built by ``make gds views`` in the same checkout while it
stood at commit 80bec0c, whose design inputs equal 1fc286c's: the two
commits differ in the testbench, the record of sign-off figures, the
layout check's script and the documents, none of which the layout reads.
The checkout was then brought to 1fc286c, and ``make signoff`` found the
layout and views up to date and started ``signoff run
signoff/novara_rpl_950.toml --release -j 4``. The built DEF, GDS and views
equal those of the working build byte for byte (see Checksums).

The 950 MHz run took 8,761 s, most of it in the constraint audit of
``sdc``, which times each of the 1,814 port bits before and after the
exceptions in each mode (8,448 s). The 850 MHz run would then have ended
after the session's time. It was therefore started by hand in the same
checkout while the 950 MHz audit ran, with the command that ``make
signoff`` gives it and two jobs for memory (``signoff run
signoff/novara_rpl.toml --release -j 2 --out build/signoff_full``), and
``make signoff`` was held so that it did not start the run a second time.
The project's own checks and the hold cell count were then run by hand in
the checkout (``make -k checks SIGNOFF_OUT=build/signoff_950``, ``make
hold-cells``). The other bump phase at 950 MHz and at 850 MHz, which
``make signoff`` runs at 950 MHz only, was solved on the working build,
whose DEF is the same byte for byte (``make ir-phase``, with
``IR_PHASE_CONFIG=signoff/novara_rpl_950_vss_centre.toml`` at 950 MHz).

Verdicts
--------

950 MHz, ``signoff/novara_rpl_950.toml`` with the locked limits of the
grade::

   PASS  sdc          23 of 23 items passed, 8448 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS novara_rpl_950: 30 passed; not applicable: frozen, antenna, levels, faults

**Release 1.3.1 is signed off at 950 MHz.** Nothing is pending. Every check
passed, the testbench's run ``resets`` among them with the grade's window
for the first clear after a core reset (E + 26 to E + 30).

850 MHz, ``signoff/novara_rpl.toml`` with the locked limits of the
850 MHz part::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  lvs          7 of 7 items passed, 308 s
   PASS  crossings    7 of 7 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  rtl          6 of 6 items passed, 896 s
   PASS  macros       11 of 11 items passed, 2919 s

The run had not ended when the project landed, and the stop ended it: the
checks above had passed, and the others were still running, the constraint
audit among them.

The same command ran again, alone, in the same checkout and build
(``signoff run signoff/novara_rpl.toml --release -j 4 --out
build/signoff_full``, from 09:16)::

   PASS  bench        16 of 16 items passed, 1172 s
   PASS  coverage     3 of 3 items passed, 1331 s
   PASS  electrical   13 of 13 items passed, 1895 s
   PASS  parasitics   3 of 3 items passed, 1898 s
   PASS  slack        36 of 36 items passed, 1899 s
   PASS  corners      11 of 11 items passed, 1900 s
   PASS  power        4 of 4 items passed, 1954 s
   PASS  routing      6 of 6 items passed, 2210 s
   PASS  ir           2 of 2 items passed, 2383 s
   FAIL  gatesim      22 of 24 items passed, 2780 s
           fail synth/test=double_miss: fails from seed2, seed3: BENCH FAIL cycle 902: entry 41 is not free for a directed case
           fail final/test=double_miss: fails from seed2, seed3: BENCH FAIL cycle 902: entry 41 is not free for a directed case
   PASS  drc          3 of 3 items passed, 3164 s
   PASS  mutants      2 of 2 items passed, 3389 s

and lock, rebuilt, size, design, structure, placement, grid, LVS,
crossings, equiv, rtl and macros passed again. **The 850 MHz configuration
of release 1.3.1 is not signed off: its gate simulation fails.** The run was
stopped at 10:29, with the constraint audit still running, since its
verdict could no longer pass.

The failure lies in the testbench, not in the design. Run ``double_miss``
from the random register starts 2 and 3 stops in the same cycle on the RTL
(cycle 902, and 901 from start 3 with entry 47). Its case
``relink_both_lanes`` takes entries 40 to 47 by index after two loads drawn
from random free entries, and from those starts a load lands in that range.
At 950 MHz the loads fell outside it from every start that sign-off runs.
The repair is release 1.3.2 (run record Release 1.3.2), whose design and
layout are this release's.

The project's own checks (``make -k checks`` on the 950 MHz run, ``make
hold-cells``, ``make ir-phase``)::

   FAIL utilization 50.12%, 47 to 49% allowed
   PASS SLVT 24.97% of cells, at most 28%
   PASS clock tree at SS
   PASS clock tree at FF
   PASS VDD: 12.57 mV at virus power, 15.71 mV (2.49%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 8.90 mV at virus power, 11.13 mV (1.77%) at 1.25 times, limit 18.9 mV (3%)
   SCAN PASS: 16 chains, 798 shift cycles
   ORDER PASS: 16 chains traced from scan_in to scan_out in the record's order
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 00000a05
   netlist: build/route/novara_rpl.v, 113425 cells, 3692 hold cells (hold<N> instances)
   PASS VDD: 9.51 mV at virus power, 11.89 mV (1.89%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)
   PASS VSS: 10.61 mV at virus power, 13.26 mV (2.10%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)

The utilization check fails, because the repairs add 657 um2 of cells in
the kept outline (run record Layout of release 1.3.1). The clock trees
spread 19.7 ps (core_clk) and 3.3 ps (ring_clk) at SS, and 17.7 ps and
2.6 ps at FF. At 850 MHz, with the VSS bump at the centre::

   PASS VDD: 9.14 mV at virus power, 11.42 mV (1.81%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 10.33 mV at virus power, 12.91 mV (2.05%) at 1.25 times, limit 18.9 mV (3%)

Targets at each grade
---------------------

Figures by sign-off's own extraction from the release run unless a make
target is named; slacks in ps. Neither 850 MHz run ended, so its setup,
hold, power and bench figures come from the partial runs of the working
build, whose layout is the same byte for byte, and its mutants and coverage
from CI on 1fc286c; the second run's verdicts are given where it reached
them. Release 1.3.2's release run gives every 850 MHz figure of this
layout (run record Release 1.3.2).

=====================================  =====================  ======================  ======================
target                                 limit                  850 MHz                 950 MHz
=====================================  =====================  ======================  ======================
setup, func, SS / TT / FF              slack >= 0             +54.7 / +103.1 /        +39.7 / +103.1 /
                                                              +127.3                  +127.3
setup, shift, SS / TT / FF             slack >= 0             +974.4 / +1,044.9 /     +850.4 / +920.9 /
                                                              +1,082.3                +958.3
hold, both modes, SS / TT / FF         slack >= 0             +32.8 / +22.5 / +15.7   +32.8 / +22.5 / +15.7
status handshake crossings (flow)      0.472 ns together      195 ps each, slack      the same bounds
                                                              +53.8 and +109.9 ps
clock skew and port skew (sign-off)    port skew at most      not run (clocks)        21.1 ps, 10.4 ps
                                       5% of the period                               (limit 52.6 ps)
clock slew                             at most 60 ps          not run                 36.2 ps
crossings                              each listed            7 of 7 entries          7 of 7 entries
slew, capacitance, port buffers        limits of the kit      passed (second run)     0 pins over
DRC, LVS, routing                      clean                  the same layout         0, 0, 0
IR at 1.25 x virus power, VDD bump     3% on each rail        passed at virus power   VDD 2.49%, VSS 1.77%
at the centre
IR at 1.25 x virus power, VSS bump     3% on each rail        VDD 1.81%, VSS 2.05%    VDD 1.89%, VSS 2.10%
at the centre (``make ir-phase``)
power at the virus run, SS             (reported)             40.84 mW                42.63 mW, 22.88 mW of
                                                                                      it the macros
core_clk skew SS / FF                  about 30 ps            19.7 / 17.7 ps          the same layout
(``make check-skew``)
ring_clk skew SS / FF                  about 30 ps            3.3 / 2.6 ps            the same layout
SLVT share (``make check-slvt``)       at most 28% of cells   24.97%                  the same layout
utilization at the floorplan           47 to 49%              50.12% (fails)          the same layout
(``make check-util``)
die area, outline                      at most 34,953 um2,    34,292.2 um2,           the same layout
                                       aspect 1.49 to 1.51    151.2 x 226.8 um,
                                                              aspect 1.500
spare cells (listed in                 about 1%               1,152 cells,            the same layout
``views/novara_rpl_spares.txt``)                              126.9 um2
picks and reissues a cycle             4 and 2                4, 2                    4, 2
miss to cancel, fill to reissue        at most 3 and 5        3, 4                    3, 4
mutants caught                         85% and 70%            29 of 30, 20 of 20      28 of 30, 20 of 20
                                                              (CI)                    (1 equivalent each)
coverage, lines and branches           90% each               100%, 100% (CI)         901 of 901, 317 of 317
bench runs                             all                    16 of 16 (partial)      16 of 16
gate simulation, both netlists         all runs               22 of 24 (fails)        24 of 24
equivalence, routed to synthesized     proved                 6 of 6                  6 of 6
scan shift, BIST, X reset on the       pass                   passed                  the same netlist
final netlist (``make checks``)
Liberty model against the block        0.5 ps                 0 of 300 arcs           the same views
(``make view-check``, working build)
=====================================  =====================  ======================  ======================

The port skew limit scales with each grade's period. The layout, netlist
and views are the same at both grades, so their own checks give one
figure.

Worst paths
-----------

The worst setup path at SS is the bounded status handshake crossing at
850 MHz and an SRAM read into a reissue lane at 950 MHz. At TT and FF it is
the handshake crossing at both grades, since its 195 ps bound does not
scale with the period::

   850 func SS  0.0547 u_ring_node.status_ack$_SDFF_PP0_ -> u_ring_core.u_status_ack_sync.first_stage$_DFF_P_   (working build)
   950 func SS  0.0397 u_link_t0_even.u_macro/rd_out[23] -> u_reissue.g_lane[0].output_payload[32]$_DFF_P_
   both TT, FF         u_ring_node.status_ack$_SDFF_PP0_ -> u_ring_core.u_status_ack_sync.first_stage$_DFF_P_

The worst hold paths at 950 MHz, the same in both modes::

   SS  0.0328 u_cancel_picker.pick_index[13]$_SDFF_PP0_ -> u_cancel_picker.pick_index[7]$_SDFF_PP0_/SI
   TT  0.0225 u_cancel_picker.pick_index[13]$_SDFF_PP0_ -> u_cancel_picker.pick_index[7]$_SDFF_PP0_/SI
   FF  0.0157 u_cancel_picker.thread[16]$_DFF_P_ -> u_cancel_picker.thread[17]$_DFF_P_/SI

Release 1.3 against release 1.3.1
---------------------------------

=================================  ==========================  ==========================
figure                             release 1.3 (6e54414)       release 1.3.1 (1fc286c)
=================================  ==========================  ==========================
verdict, 850 MHz                   SIGNOFF PASS                SIGNOFF FAIL, gatesim 22 of
                                                               24 (testbench, see Verdicts)
verdict, 950 MHz                   SIGNOFF FAIL (testbench     SIGNOFF PASS
                                   window, 4 pending rows)
setup func SS / TT / FF, 850 MHz   +92.6 / +218.5 / +279.6     +54.7 / +103.1 / +127.3 (working build)  
setup func SS / TT / FF, 950 MHz   +14.7 / +160.5 / +221.6     +39.7 / +103.1 / +127.3
hold SS / TT / FF, both modes      +38.6 / +23.9 / +14.9       +32.8 / +22.5 / +15.7
power at the virus run             39.46 mW at 850 MHz,        40.84 mW          at 850 MHz,
                                   41.17 mW at 950 MHz         42.63 mW at 950 MHz
IR VDD / VSS, VDD bump at the      2.56% / 1.78% at 850 MHz,   see release 1.3.2 at 850 MHz,
centre, 1.25 x                     2.66% / 1.80% at 950 MHz    2.49% / 1.77% at 950 MHz
IR VDD / VSS, VSS bump at the      1.96% / 2.18% at 850 MHz,   1.81% / 2.05% at 850 MHz,
centre, 1.25 x                     2.06% / 2.25% at 950 MHz    1.89% / 2.10% at 950 MHz
core_clk skew SS / FF              25.4 / 29.4 ps              19.7 / 17.7 ps
ring_clk skew SS / FF              4.2 / 3.4 ps                3.3 / 2.6 ps
SLVT share                         20.53%                      24.97%
utilization at the floorplan       48.02%                      50.12%
hold cells scan / input / output   566 / 3,086 / 0 / 689,      642 / 2,648 / 0 / 402,
/ register, total (hold<N>)        4,341                       3,692
placed instances (sign-off)        103,659                     113,413
synthesized cells                  81,795                      88,405
cell area (sign-off)               13,623 um2                  14,666.3 um2
=================================  ==========================  ==========================

Checksums
---------

The clean checkout's DEF, GDS, netlist and SPEF (``sha256sum``) equal the
working build's byte for byte::

   89749300dd998de253ec956d21997bc8da18473632194f2a95601bbc96f1e08c  build/route/novara_rpl.def
   4bcd96b1630639cf204507e471da896a3119cca7858ef11aa91c873b1330e31e  novara_rpl.gds
   f4cb75f1ebf96791f2e4137e1537d7c6d3b120accae810337bca628e60568a84  novara_rpl.v
   10b1354e7949c470a189042933c236ab91e76b5beb446a4f86f8acb3b37f83cf  novara_rpl_SS.spef
   6fc8fca22548b3607e96629120b8d0a8965af4b2304aa5a81f3d440622d3249d  novara_rpl_TT.spef
   4a542d92bf7b64fb2fa42f429848ac10dcc0da23e87bc4fcfe842c591b0b20de  novara_rpl_FF.spef

The committed LEF, the three Liberty views, the four SDC views and the
spare list equal the built ones byte for byte (``cmp``, and sign-off's
``rebuilt``)::

   3eaada56be13d04be316a2820941ee0047352e630709c5f90f4091c8b05eef00  novara_rpl.lef
   b930ca67e750422e76262c43feec02db6c8b0fe3397bda4dd03d714782f0e9c4  novara_rpl_SS.lib
   9be3e8ea5e677603617bc6612db0b48c675b58b1a109246f1afc73c58f5e6d42  novara_rpl_TT.lib
   9265da10e9f651ef91a7df794fe52c3ddd349b8968abed8823eda6c92970d331  novara_rpl_FF.lib
   65f2b1d2adae7ed8809c9ea34d4f59b4b4c7aae14ae6012e944ab4e2039bf45e  novara_rpl_func.sdc
   431734a5d6dc529043e398eeb815419c60d2f19fbf613f52aa2ec64388cb081a  novara_rpl_shift.sdc
   522c0c64b617f8a2dce2895625ebe89073d714506cc3d72953dd3490fb66ad97  novara_rpl_func_950.sdc
   ba9102e9e94ad299596df03c5c6091d204c9845077f7413905dfe4e350ee9643  novara_rpl_shift_950.sdc
   c6726b4826bd03164ae59ccc0d6c8e6a435c26810241d22d1e4e48df5badf54d  novara_rpl_spares.txt

``runs/signoff.csv`` holds the figures of the working build's partial runs
(``--record`` of bench, size, placement and routing, and at 950 MHz slack
and power, the 850 MHz slack and power of a run of those checks, and the
exception figures of the early runs); the release run's figures lie within
the record check's bounds of them (22 of 22 at 950 MHz).

Not run or open
---------------

- The floorplan's utilization of 50.12% fails ``make check-util`` (47 to
  49%), and the placed 53.89% is a listed miss of ``make check-layout`` (47
  to 53%, listed up to 54.5%), because the repairs add 657 um2 of cells in
  release 1.3's kept outline.
- The 950 MHz mutant draw leaves mutant 2 uncaught: the wrap of the second
  pick below the round-robin start, forced off for one row. The 850 MHz
  draw catches it. Mutant 29 (``room_next[8]``) survives both draws and is
  the invariant of the design review (Mutants without a port effect).
- The 850 MHz run used two jobs and was started while the 950 MHz audit ran,
  and the other bump phase was solved on the working build, whose layout is
  the same byte for byte.
- ``make view-check`` and ``make sram-slack`` ran on the working build, whose
  views equal these byte for byte, not in this checkout.
- The SRAM timing and power come from typical-only views and stated
  figures, so the SRAM paths and the IR results are estimates.
- The reference model does not check the walk order between list pairs in
  random traffic (design review, V-4), and the whole RTL was not proved
  equal to release 1.0.1.
