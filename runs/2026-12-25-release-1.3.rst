Release 1.3
===========

Release 1.3 of Novara-RPL is commit 6e54414: one layout for two speed
grades of release 1.2's function, 850 MHz (core clock 1.176 ns) and 950 MHz
(1.052 ns). ``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout
of 6e54414 under ``/work`` with an empty build folder on 2026-12-25, with
the sign-off command at four jobs:

=========================================  ===============  ====================
step                                       time (UTC)       duration
=========================================  ===============  ====================
synthesis, layout, GDS and views           15:09 to 15:19   10 minutes
sign-off, 950 MHz configuration            15:19 to 16:44   5,106 s
sign-off, 850 MHz configuration            16:44 to 18:04   4,797 s
the project's own checks, hold cells       18:04 to 18:08   4 minutes
the other bump phase at 950 MHz            18:08 to 18:32   24 minutes
=========================================  ===============  ====================

Each sign-off step is ``signoff run CONFIG --release -j 4`` with
``signoff/novara_rpl_950.toml`` and then ``signoff/novara_rpl.toml``, and
the other bump phase is ``make ir-phase``.

The other bump phase at 850 MHz, which ``make signoff`` does not run, was
solved on the same build with ``make ir-phase
IR_PHASE_OUT=build/signoff_850_ir_vss_centre`` (18:06 to 18:30).

Verdicts
--------

850 MHz, ``signoff/novara_rpl.toml`` with the locked limits of the
850 MHz part::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  crossings    7 of 7 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  electrical   13 of 13 items passed, 1106 s
   PASS  slack        36 of 36 items passed, 1108 s
   PASS  coverage     3 of 3 items passed, 1523 s
   PASS  bench        16 of 16 items passed, 1591 s
   PASS  power        4 of 4 items passed, 1943 s
   PASS  ir           2 of 2 items passed, 2184 s
   PASS  routing      6 of 6 items passed, 2231 s
   PASS  gatesim      24 of 24 items passed, 2869 s
   PASS  drc          3 of 3 items passed, 3239 s
   PASS  mutants      2 of 2 items passed, 3476 s
   PASS  clocks       16 of 16 items passed, 4796 s
   PASS  sdc          23 of 23 items passed, 4797 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS novara_rpl: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3 is signed off at 850 MHz. Nothing of this configuration is
pending; the other checks (placement, size, design, structure, grid,
parasitics, corners, rtl, macros, constrained, exceptions) passed too.
``antenna`` (the kit has no antenna rules), ``levels`` (no
hardened block), ``frozen`` (the configuration freezes nothing) and
``faults`` (none listed) do not apply.

950 MHz, ``signoff/novara_rpl_950.toml`` with the locked limits of the
grade::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 1138 s
   ERROR coverage     1 of 2 items passed, 1363 s
   FAIL  bench        15 of 16 items passed, 1444 s
           fail run/test=resets: BENCH FAIL core cycle 6263: first clear cycle after a core reset is E + 30, outside E + 25 to E + 29, after: test resets, seed 1, SLOTS 12, clock 1.052 ns [open: ...]
   ERROR mutants      0 of 1 items passed, 2005 s
   FAIL  gatesim      22 of 24 items passed, 2796 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL novara_rpl_950 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

The 950 MHz grade is not signed off. Every check of the layout passed:
timing in both modes at SS, TT and FF, clocks, crossings, electrical rules,
DRC, LVS, routing, power, IR drop, equivalence, goals, record and rebuilt.
The four failed checks have one cause, the testbench's run ``resets``: the
locked testbench holds the first clear after a core reset to core cycles
E + 25 to E + 29, the window at 1.176 ns. At 1.052 ns the interface
specification gives E + 26 to E + 30 (Error clears), because the clear
handshake counts in 4 ns ring cycles, and the run saw E + 30 with the RTL
unchanged. Coverage and the mutant draw can't run their baselines without
that run, and gatesim repeats it on both netlists. The four items stand on
the pending list; the release bars fail an open item, so the grade can't
end in SIGNOFF PASS until the locked testbench allows the grade's window.
The 850 MHz configuration passes the same run, and its coverage, mutants
and gatesim judge the same RTL.

The project's own checks (``make checks`` on the 950 MHz run, ``make
hold-cells``, ``make ir-phase``)::

   PASS utilization 48.02%, 47 to 49% allowed
   PASS SLVT 20.53% of cells, at most 28%
   PASS clock tree at SS
   PASS clock tree at FF
   PASS VDD: 13.39 mV at virus power, 16.74 mV (2.66%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 9.08 mV at virus power, 11.35 mV (1.80%) at 1.25 times, limit 18.9 mV (3%)
   SCAN PASS: 16 chains, 781 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 40000a02
   netlist: build/route/novara_rpl.v, 103671 cells, 4341 hold cells (hold<N> instances)
   PASS VDD: 10.36 mV at virus power, 12.95 mV (2.06%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)
   PASS VSS: 11.35 mV at virus power, 14.19 mV (2.25%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)

The clock trees spread 25.4 ps (core_clk) and 4.2 ps (ring_clk) at SS, and
29.4 ps and 3.4 ps at FF. At 850 MHz, with the VSS bump at the centre::

   PASS VDD: 9.89 mV at virus power, 12.36 mV (1.96%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 11.00 mV at virus power, 13.75 mV (2.18%) at 1.25 times, limit 18.9 mV (3%)

``make`` exited with status 2, since the 950 MHz configuration
ended in SIGNOFF FAIL; every other step passed.

Targets at each grade
---------------------

Figures by sign-off's own extraction from the release run unless a make
target is named; slacks in ps.

=====================================  =====================  ======================  ======================
target                                 limit                  850 MHz                 950 MHz
=====================================  =====================  ======================  ======================
setup, func, SS / TT / FF              slack >= 0             +92.6 / +218.5 /        +14.7 / +160.5 /
                                                              +279.6                  +221.6
setup, shift, SS / TT / FF             slack >= 0             +968.5 / +1,040.5 /     +844.5 / +916.5 /
                                                              +1,079.6                +955.6
hold, both modes, SS / TT / FF         slack >= 0             +38.6 / +23.9 / +14.9   +38.6 / +23.9 / +14.9
clock skew and port skew (sign-off)    port skew at most      28.9 ps, 14.4 ps        28.9 ps, 14.4 ps
                                       5% of the period       (limit 58.8 ps)         (limit 52.6 ps)
clock slew                             at most 60 ps          31.2 ps                 31.2 ps
crossings                              each listed            31, 7 of 7 entries      31, 7 of 7 entries
slew, capacitance, port buffers        limits of the kit      0 pins over             0 pins over
DRC, LVS, routing                      clean                  0, 0, 0                 0, 0, 0
IR at 1.25 x virus power, VDD bump     3% on each rail        VDD 2.56%, VSS 1.78%    VDD 2.66%, VSS 1.80%
at the centre
IR at 1.25 x virus power, VSS bump     3% on each rail        VDD 1.96%, VSS 2.18%    VDD 2.06%, VSS 2.25%
at the centre (``make ir-phase``)
power at the virus run, SS             (reported)             39.46 mW, 23.01 mW of   41.17 mW, 23.08 mW of
                                                              it the macros           it the macros
core_clk skew SS / FF                  about 30 ps            25.4 / 29.4 ps          the same layout
(``make check-skew``)
ring_clk skew SS / FF                  about 30 ps            4.2 / 3.4 ps            the same layout
SLVT share (``make check-slvt``)       at most 28% of cells   20.53%                  the same layout
utilization at the floorplan           47 to 49%              48.02%                  the same layout
(``make check-util``)
die area, outline                      at most 34,953 um2,    34,292.2 um2,           the same layout
                                       aspect 1.49 to 1.51    151.2 x 226.8 um,
                                                              aspect 1.500
spare cells (listed in                 about 1%               1,062 cells,            the same layout
``views/novara_rpl_spares.txt``)                              117.0 um2
picks and reissues a cycle             4 and 2                4, 2                    4, 2
miss to cancel, fill to reissue        at most 3 and 5        3, 4                    3, 4
mutants caught                         85% and 70%            29 of 30, 20 of 20      not run (baseline
                                                              (1 equivalent each)     fails, pending)
coverage, lines and branches           90% each               887 of 887, 309 of 309  not run (pending)
bench runs                             all                    16 of 16                15 of 16 (pending)
gate simulation, both netlists         all runs               24 of 24                22 of 24 (pending)
equivalence, routed to synthesized     proved                 6 of 6                  6 of 6
scan shift, BIST, X reset on the       pass                   passed                  the same netlist
final netlist (``make checks``)
Liberty model against the block        0.5 ps                 0 of 300 arcs           the same views
(``make view-check``), first clean
build
=====================================  =====================  ======================  ======================

The port skew limit scales with each grade's period. The layout, netlist
and views are the same at both grades, so their own checks give one
figure.

Worst paths
-----------

At 850 MHz the worst setup path at SS is the wake index input into the W0
gather at its 470 ps budget, and at 950 MHz the picker's path from its
thread registers to ``pick_index``::

   850 func SS  0.0926 iq_wake_index[16] -> u_matrix.g_wake[2].base_q[1]$_DFF_P_
   950 func SS  0.0147 u_cancel_picker.thread[30]$_DFF_P_ -> u_cancel_picker.pick_index[24]$_SDFF_PP0_
   both TT, FF         dc_fill_id[1] -> u_list_manager.fill_twice$_SDFF_PP0_

The worst hold paths are the same in both modes and at both grades::

   SS  0.0386 u_list_manager.g_bank[1].u_bank.free_map[93]$_SDFF_PP1_ -> u_list_manager.g_bank[1].u_bank.free_map[30]$_SDFF_PP1_/SI
   TT  0.0239 u_matrix.g_group[7].age_n[9]$_SDFF_PP0_ -> u_matrix.g_group[7].age_n[0]$_SDFF_PP0_/SI
   FF  0.0149 u_matrix.g_group[7].age_n[9]$_SDFF_PP0_ -> u_matrix.g_group[7].age_n[0]$_SDFF_PP0_/SI

Release 1.2 against release 1.3
-------------------------------

=================================  ==========================  ==========================
figure                             release 1.2 (7ce564b)       release 1.3 (6e54414)
=================================  ==========================  ==========================
setup func SS / TT / FF, 850 MHz   +50.0 / +202.3 / +266.1     +92.6 / +218.5 / +279.6
setup func SS / TT / FF, 950 MHz   -83.3 at SS (flow           +14.7 / +160.5 / +221.6
                                   extraction, not signed
                                   off at this grade)
setup shift SS / TT / FF, 850 MHz  +868.6 / +977.5 / +1,034.5  +968.5 / +1,040.5 / +1,079.6
setup shift SS / TT / FF, 950 MHz  (not run)                   +844.5 / +916.5 / +955.6
hold SS / TT / FF, both modes      +29.8 / +18.2 / +9.4        +38.6 / +23.9 / +14.9
power at the virus run             38.98 mW at 850 MHz         39.46 mW at 850 MHz,
                                                               41.17 mW at 950 MHz
IR VDD / VSS, VDD bump at the      2.28% / 1.66%               2.56% / 1.78% at 850 MHz,
centre, 1.25 x                                                 2.66% / 1.80% at 950 MHz
IR VDD / VSS, VSS bump at the      1.78% / 1.97%               1.96% / 2.18% at 850 MHz,
                                                               2.06% / 2.25% at 950 MHz
centre, 1.25 x
core_clk skew SS / FF              26.8 / 23.5 ps              25.4 / 29.4 ps
ring_clk skew SS / FF              94.3 / 45.5 ps              4.2 / 3.4 ps
clock skew, port skew (sign-off)   95.3, 16.7 ps               28.9, 14.4 ps
SLVT share                         17.74%                      20.53%
hold cells scan / input / output   3,426 / 2,988 / 0 / 323,    566 / 3,086 / 0 / 689,
/ register, total (hold<N>)        6,737                       4,341
placed instances (sign-off)        103,519                     103,659
synthesized cells                  81,633                      81,795
die area                           33,650.2 um2,               34,292.2 um2,
                                   149.796 x 224.64 um         151.2 x 226.8 um
=================================  ==========================  ==========================

Release 1.2's hold cells are release 1.1's, counted by ``make hold-cells``
on 1.1's netlist (run record Layout of the 950 MHz grade).

Checksums
---------

The uncommitted views of the clean checkout (``make release-hashes``)
equal those of a first clean build of the same inputs byte for byte::

   59eae47e60845d660b7544a5f5bc6fdec650da5c4b51d9637083fb996dd237a1  build/route/novara_rpl.def
   3f676e117292c2d5abfd0ed0d8af2315697879d4a94a02d0536a375e3767f8cf  novara_rpl.gds
   5383f10e2b54b971f95d2e0a141541945c61f2e43de5c27d45a63e7e5acbe074  novara_rpl.v
   11e8d0a5083a28f4751a452c890f11a0e53c07944d3980622e2ffe6eeff99965  novara_rpl_SS.spef
   70e7498c124a2028b1138baf6ec692f15fcbe26beab116e07db9057c8771e816  novara_rpl_TT.spef
   51c9ffdc5977d92abcf32079d919281c7c9d5993e0d236681524a5550b13f315  novara_rpl_FF.spef

The committed LEF, the three Liberty views, the four SDC views and the
spare list equal the built ones byte for byte (``cmp``, and sign-off's
``rebuilt``, 7 of 7 at 850 MHz and 2 of 2 at 950 MHz)::

   3eaada56be13d04be316a2820941ee0047352e630709c5f90f4091c8b05eef00  novara_rpl.lef
   73dffa22bc7f2ff6dadf074efe2efe350cf25323d7ed5f89cccf14d34a095269  novara_rpl_SS.lib
   d07830795fbd76c245ff57f696a2d91629fa5f00cb8e6f2f741ebcdcd2d0c739  novara_rpl_TT.lib
   5dd9d00a3e849608f923809b84c535b50ef5f343323e1be45e1761eefb4690d0  novara_rpl_FF.lib
   18d0be87113e110ece4324fa06710c501f3288e3fdc4635212053cfc82023e2d  novara_rpl_func.sdc
   ab1b76ce29bd5647f970cec7d8007ca6a5a6d74ac85ce7586b5e4d703876d5ef  novara_rpl_shift.sdc
   3b181f8448d26897897d0ada2592f7434d8bb33e9f77f8dd9fdc0190cb4b2230  novara_rpl_func_950.sdc
   1b3dd1e10bdbbba2cc2375816eb72195dc3d05eaf501027bef30cf6ace661bdc  novara_rpl_shift_950.sdc
   0b5df640e5b86e0a5b374ec55a77831a37d562a2d4b510196668f6737442574d  novara_rpl_spares.txt

``runs/signoff.csv`` holds the figures recorded by the working build's
sign-off runs of 2026-12-25; the release run's figures lie within the
record check's bounds of them (22 of 22 in each configuration), for
example setup 0.0926 ns against 0.0968 ns at 850 MHz and 0.0147 ns against
0.0202 ns at 950 MHz, and power 39.46 mW against 39.58 mW.

Hand-off
--------

``views/`` holds the LEF, the Liberty view of each corner, the spare list
and an SDC for each mode and grade: ``novara_rpl_func.sdc`` and
``novara_rpl_shift.sdc`` for 850 MHz, ``novara_rpl_func_950.sdc`` and
``novara_rpl_shift_950.sdc`` for 950 MHz (integration notes, Hand-off
views). The GDS, netlist and SPEF are rebuilt by ``make views`` and match
the checksums above.

Not run or open
---------------

- The 950 MHz configuration can't end in SIGNOFF PASS while the locked
  testbench holds the 850 MHz window for the first clear after a core
  reset; its four rows stand on the pending list.
- The trace of each scan chain's order in the netlist (``make scan-sim``
  from commit 3b033f6 on) is newer than the release commit; it ran on the
  first clean build, whose netlist equals this one byte for byte, and found
  all 16 chains in the record's order.
- ``make view-check`` ran on the first clean build of the same inputs
  (0 of 300 arcs), whose views equal these byte for byte, not in this
  checkout.
- The SRAM timing and power come from typical-only views and stated
  figures, so the SRAM paths and the IR results are estimates.
- The reference model does not check the walk order between list pairs in
  random traffic (design review, V-4), and the whole RTL was not proved
  equal to release 1.0.1.
