Release 1.3.2
=============

Release 1.3.2 of Novara-RPL is commit 20ea510: the design and layout of
release 1.3.1 (commit 1fc286c) with a repair of the testbench, in the two
speed grades, 850 MHz (core clock 1.176 ns) and 950 MHz (1.052 ns). Its
RTL, constraints, flow and views equal release 1.3.1's. Against 1fc286c
it adds the testbench case ``wrap_row`` (run ``storage_full``), broken RTL
copies for it (``make rtl-bad``), and the repair of the case
``relink_both_lanes``, besides documents.

Why a new release
-----------------

The 850 MHz release run of 1fc286c (run record Release 1.3.1) failed its
gate simulation: run ``double_miss`` stopped with "entry 41 is not free for
a directed case" from the random register starts 2 and 3, on the
synthesized and the routed netlist alike. The RTL stops in the same cycle
from the same starts, so the fault lies in the testbench: the case
``relink_both_lanes`` takes entries 40 to 47 by index after two loads taken
from random free entries, and one of those loads can land in that range.
The loads now come from free entries outside it. A run whose loads fell
outside the range draws the same random numbers as before and does not
change; ``double_miss`` from the starts 1 and 4 to 8 printed the same
cycles before and after the repair, and the starts 2 and 3 pass. At
950 MHz the case's loads fell outside the range from every start that
sign-off runs, and release 1.3.1's 950 MHz release run passed.

Runs
----

A clean clone of 20ea510 under ``/work`` on 2026-12-26, with the layout
built by ``make gds views`` and the two SRAM view targets that ``make
signoff`` needs (10:29 to 10:42, 13 minutes). The DEF, GDS, netlist, SPEF
and views equal release 1.3.1's byte for byte (see Checksums).

=========================================  ===============  ====================
step                                       time (UTC)       duration
=========================================  ===============  ====================
synthesis, layout, GDS and views           10:29 to 10:42   13 minutes
sign-off, 850 MHz configuration            11:19 to 13:43   8,585 s
950 MHz testbench checks (partial run)     12:05 to 12:29   1,437 s
the project's own checks, hold cells       13:48 to 13:53   5 minutes
synthesis, layout, GDS and views (second   14:42 to 14:55   13 minutes
clean clone)
sign-off, 950 MHz configuration            14:56 to 17:16   8,389 s
the project's own checks, hold cells       17:16 to 17:21   5 minutes
(950 MHz)
=========================================  ===============  ====================

The sign-off command ran at four jobs, ``signoff run signoff/novara_rpl.toml
--release -j 4 --out build/signoff_full``, the command that ``make
signoff`` gives the 850 MHz configuration. Two earlier starts ran out of
memory and were stopped: the two configurations started together at 10:47
(with CI's run still going), and the 950 MHz run started at 11:50 beside
the 850 MHz one. The machine has 47 GB; one run at four jobs holds up to
about 40 GB, so the configurations run one at a time.

The 950 MHz configuration's checks that read the testbench ran in the same
checkout beside the 850 MHz run, at two jobs (``signoff run
signoff/novara_rpl_950.toml --only lock,design,bench,coverage,mutants,gatesim
-j 2 --out build/signoff_950_tb``). The project's own checks and the hold
cell count ran after the 850 MHz run had ended (``make -k checks
SIGNOFF_OUT=build/signoff_full``, ``make hold-cells``).

The 950 MHz release run came later the same day, alone on the machine, in
a second clean clone of 20ea510 under ``/work`` with an empty build folder.
The layout was built again as above (14:42 to 14:55), with the same DEF and
GDS byte for byte (see Checksums), and the sign-off command ran at four
jobs, ``signoff run signoff/novara_rpl_950.toml --release -j 4 --out
build/signoff_950``. The project's own checks and the hold cell count ran
after it in the same checkout (``make -k checks
SIGNOFF_OUT=build/signoff_950``, ``make hold-cells``). The least available
memory during the run was 14.1 GB.

Verdicts
--------

850 MHz, ``signoff/novara_rpl.toml`` with the locked limits of the
850 MHz part::

   PASS  gatesim      24 of 24 items passed, 3660 s
   PASS  drc          3 of 3 items passed, 3966 s
   PASS  mutants      2 of 2 items passed, 4272 s
           note: survivor 29 (all): rtl/rpl_list_bank.sv:197: u_list_manager.g_bank[3].u_bank.room_next[8] stuck at 0
   PASS  clocks       16 of 16 items passed, 8583 s
   PASS  constrained  19 of 19 items passed, 8584 s
   PASS  exceptions   3 of 3 items passed, 8584 s
   PASS  sdc          23 of 23 items passed, 8585 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS novara_rpl: 30 passed; not applicable: frozen, antenna, levels, faults

**Release 1.3.2 is signed off at 850 MHz.** Nothing is pending. The gate
simulation passed every run from every start, ``double_miss`` from the
starts 2 and 3 among them.

950 MHz, the partial run of 20ea510::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  coverage     3 of 3 items passed, 720 s
   PASS  bench        16 of 16 items passed, 749 s
   PASS  gatesim      24 of 24 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1437 s
   SIGNOFF PARTIAL novara_rpl_950 (not signed off): 6 passed; not run: size, equiv, rtl, ...

A partial run signs nothing off; the release run below does.

950 MHz, the release run of 20ea510, ``signoff/novara_rpl_950.toml`` with
the locked limits of the grade::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  crossings    7 of 7 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 379 s
   PASS  coverage     3 of 3 items passed, 1088 s
   PASS  rtl          6 of 6 items passed, 1350 s
   PASS  power        4 of 4 items passed, 1497 s
   PASS  bench        16 of 16 items passed, 1633 s
   PASS  macros       11 of 11 items passed, 1892 s
   PASS  electrical   13 of 13 items passed, 1920 s
   PASS  parasitics   3 of 3 items passed, 1923 s
   PASS  slack        36 of 36 items passed, 1924 s
   PASS  corners      11 of 11 items passed, 1927 s
   PASS  ir           2 of 2 items passed, 1955 s
   PASS  routing      6 of 6 items passed, 2378 s
   PASS  gatesim      24 of 24 items passed, 3079 s
   PASS  drc          3 of 3 items passed, 3192 s
   PASS  mutants      2 of 2 items passed, 3439 s
           note: survivor 29 (all): rtl/rpl_list_bank.sv:197: u_list_manager.g_bank[3].u_bank.room_next[8] stuck at 0
   PASS  exceptions   3 of 3 items passed, 8388 s
   PASS  constrained  19 of 19 items passed, 8388 s
   PASS  clocks       16 of 16 items passed, 8388 s
   PASS  sdc          23 of 23 items passed, 8389 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS novara_rpl_950: 30 passed; not applicable: frozen, antenna, levels, faults

**Release 1.3.2 is signed off at 950 MHz.** Nothing is pending. Its
figures equal those of release 1.3.1's 950 MHz release run on the same
layout, except the mutant draw, which now catches 29 of 30 (Targets).

The project's own checks on the 850 MHz run (``make -k checks``, ``make
hold-cells``)::

   FAIL utilization 50.12%, 47 to 49% allowed
   PASS SLVT 24.97% of cells, at most 28%
   PASS clock tree at SS
   PASS clock tree at FF
   PASS VDD: 12.43 mV at virus power, 15.54 mV (2.47%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 8.81 mV at virus power, 11.01 mV (1.75%) at 1.25 times, limit 18.9 mV (3%)
   ORDER PASS: 16 chains traced from scan_in to scan_out in the record's order
   SCAN PASS: 16 chains, 798 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 00000a05
   netlist: build/route/novara_rpl.v, 113425 cells, 3692 hold cells (hold<N> instances)

The same on the 950 MHz run (``make -k checks
SIGNOFF_OUT=build/signoff_950``, ``make hold-cells``)::

   FAIL utilization 50.12%, 47 to 49% allowed
   PASS SLVT 24.97% of cells, at most 28%
   PASS clock tree at SS
   PASS clock tree at FF
   PASS VDD: 12.57 mV at virus power, 15.71 mV (2.49%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 8.90 mV at virus power, 11.13 mV (1.77%) at 1.25 times, limit 18.9 mV (3%)
   ORDER PASS: 16 chains traced from scan_in to scan_out in the record's order
   SCAN PASS: 16 chains, 798 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 00000a05
   netlist: build/route/novara_rpl.v, 113425 cells, 3692 hold cells (hold<N> instances)

The utilization check fails as in release 1.3.1, in the same outline, at
both grades.

Targets
-------

Figures by sign-off's own extraction, slacks in ps, from the two release
runs of 20ea510.

=====================================  =====================  ======================  ======================
target                                 limit                  850 MHz (20ea510)       950 MHz (20ea510)
=====================================  =====================  ======================  ======================
setup, func, SS / TT / FF              slack >= 0             +54.7 / +103.1 /        +39.7 / +103.1 /
                                                              +127.3                  +127.3
setup, shift, SS / TT / FF             slack >= 0             +974.4 / +1,044.9 /     +850.4 / +920.9 /
                                                              +1,082.3                +958.3
hold, both modes, SS / TT / FF         slack >= 0             +32.8 / +22.5 / +15.7   +32.8 / +22.5 / +15.7
port skew, core_clk SS                 5% of the period       10.4 ps (limit 58.8)    10.4 ps (limit 52.6)
clock slew                             at most 60 ps          36.2 ps                 36.2 ps
slew, capacitance, port buffers        limits of the kit      0 pins over             0 pins over
IR at 1.25 x virus power, VDD bump     3% on each rail        VDD 2.47%, VSS 1.75%    VDD 2.49%, VSS 1.77%
at the centre (``make checks``)
power at the virus run, SS             (reported)             40.84 mW, 22.82 mW of   42.63 mW, 22.88 mW of
                                                              it the macros           it the macros
mutants caught                         85% and 70%            29 of 30, 20 of 20      29 of 30, 20 of 20
                                                              (1 equivalent each)     (1 equivalent each)
coverage, lines and branches           90% each               901 of 901, 317 of 317  901 of 901, 317 of 317
bench runs, gate simulation            all                    16 of 16, 24 of 24      16 of 16, 24 of 24
IR at virus power (sign-off)           2.4% on each rail      VDD 1.97%, VSS 1.40%    VDD 1.99%, VSS 1.41%
hold cells scan / input / output /     (reported)             642 / 2,648 / 0 / 402,  the same netlist,
register, total                                               3,692                   3,692
=====================================  =====================  ======================  ======================

The worst func setup path is the bounded status handshake crossing at every
corner at 850 MHz (``u_ring_node.status_ack`` to
``u_ring_core.u_status_ack_sync.first_stage``), and at TT and FF at
950 MHz; at SS at 950 MHz it is a link SRAM read into the reissue lane's
payload register (``u_link_t0_even.u_macro/rd_out[23]`` to
``u_reissue.g_lane[0].output_payload[32]``). The worst hold paths are
those of release 1.3.1.

Checksums
---------

Both clean checkouts' DEF and GDS (``sha256sum``) equal release 1.3.1's::

   89749300dd998de253ec956d21997bc8da18473632194f2a95601bbc96f1e08c  build/route/novara_rpl.def
   4bcd96b1630639cf204507e471da896a3119cca7858ef11aa91c873b1330e31e  build/route/novara_rpl.gds

and the netlist and SS parasitics begin f4cb75f1 and 10b1354e, as there.
The committed LEF, Liberty views, SDC views and spare list equal the built
ones in both checkouts (``cmp``, and sign-off's ``rebuilt``: 7 of 7 at
850 MHz, 2 of 2 at 950 MHz).

Not run or open
---------------

- The other bump phase (``make ir-phase``) did not run in either checkout.
  Its figures in the integration notes come from the working build, whose
  DEF is the same byte for byte (run record Release 1.3.1).
- ``make view-check`` and ``make sram-slack`` did not run in either checkout;
  their figures are those of release 1.3.1's working build, whose views are
  the same.
- The other open items of release 1.3.1 stand (README, Open).
