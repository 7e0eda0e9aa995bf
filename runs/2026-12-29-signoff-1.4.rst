Sign-off of release 1.4
=======================

The whole sign-off of release 1.4 by ``make signoff SIGNOFF_FLAGS=--release``
as one command, from a clean checkout of commit 6926f49. That commit holds
release 1.4's RTL, constraints, flow and views (commit 8b6b4ba) and the
sign-off record of both grades' figures (commits 8b6b4ba and 6926f49); the
commits between them change documents and the record only.

Run
---

A clean clone of 6926f49 under ``/work`` on 2026-12-29, with an empty build
folder, alone on the machine. The one command built the layout and the views
from the RTL, then ran the recipe's steps one after the other, the sign-off
command at four jobs::

   signoff run signoff/novara_rpl_950.toml --release -j 4 --out build/signoff_950
   signoff run signoff/novara_rpl.toml --release -j 4 --out build/signoff_full
   make -k checks SIGNOFF_OUT=build/signoff_950
   make hold-cells
   make ir-phase IR_PHASE_CONFIG=signoff/novara_rpl_950_vss_centre.toml IR_PHASE_OUT=build/signoff_950_ir_vss_centre

==============================================  ===============  ============
step                                            time (UTC)       duration
==============================================  ===============  ============
synthesis, layout, GDS and views                02:53 to 03:04   11 minutes
sign-off, 950 MHz configuration                 03:04 to 05:11   7,634 s
sign-off, 850 MHz configuration                 05:11 to 07:20   7,738 s
own checks, hold cells, other bump phase        07:20 to 07:58   38 minutes
==============================================  ===============  ============

The constraint audit of the modes ``func`` and ``shift`` at SS (the checks
clocks, constrained, exceptions and sdc) ran side by side and took about 95
minutes in each configuration; every other check had ended before it. The
least memory available during the run was 16.3 GB.

The built DEF, GDS and netlist are those of the release record byte for byte
(Checksums), and the built LEF and Liberty views equal the committed ones
(the check ``rebuilt``).

Verdicts
--------

950 MHz, ``signoff/novara_rpl_950.toml`` with the locked limits of the
grade::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  placement    4 of 4 items passed, 66 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  structure    6 of 6 items passed, 93 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 752 s
   PASS  lvs          7 of 7 items passed, 796 s
   PASS  crossings    7 of 7 items passed, 1276 s
   PASS  macros       11 of 11 items passed, 1313 s
   PASS  rtl          6 of 6 items passed, 1602 s
   PASS  coverage     3 of 3 items passed, 1703 s
   PASS  electrical   13 of 13 items passed, 1797 s
   PASS  parasitics   3 of 3 items passed, 1798 s
   PASS  slack        36 of 36 items passed, 1801 s
   PASS  corners      11 of 11 items passed, 1803 s
   PASS  bench        16 of 16 items passed, 1858 s
   PASS  power        4 of 4 items passed, 1885 s
   PASS  ir           2 of 2 items passed, 2496 s
   PASS  gatesim      24 of 24 items passed, 3397 s
   PASS  routing      6 of 6 items passed, 3484 s
   PASS  drc          3 of 3 items passed, 3849 s
   PASS  mutants      2 of 2 items passed, 4192 s
           note: survivor 29 (all): rtl/rpl_list_bank.sv:197: u_list_manager.g_bank[3].u_bank.room_next[8] stuck at 0
   PASS  exceptions   3 of 3 items passed, 7632 s
   PASS  clocks       16 of 16 items passed, 7632 s
   PASS  constrained  19 of 19 items passed, 7632 s
   PASS  sdc          23 of 23 items passed, 7634 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS novara_rpl_950: 30 passed; not applicable: frozen, antenna, levels, faults

850 MHz, ``signoff/novara_rpl.toml`` with the locked limits of the 850 MHz
part::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 53 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 710 s
   PASS  lvs          7 of 7 items passed, 750 s
   PASS  rtl          6 of 6 items passed, 1201 s
   PASS  crossings    7 of 7 items passed, 1488 s
   PASS  macros       11 of 11 items passed, 1503 s
   PASS  bench        16 of 16 items passed, 1548 s
   PASS  coverage     3 of 3 items passed, 1611 s
   PASS  parasitics   3 of 3 items passed, 2077 s
   PASS  electrical   13 of 13 items passed, 2078 s
   PASS  slack        36 of 36 items passed, 2080 s
   PASS  corners      11 of 11 items passed, 2081 s
   PASS  power        4 of 4 items passed, 2244 s
   PASS  routing      6 of 6 items passed, 2474 s
   PASS  ir           2 of 2 items passed, 2593 s
   PASS  gatesim      24 of 24 items passed, 3557 s
   PASS  drc          3 of 3 items passed, 3766 s
   PASS  mutants      2 of 2 items passed, 4073 s
           note: survivor 29 (all): rtl/rpl_list_bank.sv:197: u_list_manager.g_bank[3].u_bank.room_next[8] stuck at 0
   PASS  clocks       16 of 16 items passed, 7737 s
   PASS  constrained  19 of 19 items passed, 7737 s
   PASS  exceptions   3 of 3 items passed, 7738 s
   PASS  sdc          23 of 23 items passed, 7738 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS novara_rpl: 30 passed; not applicable: frozen, antenna, levels, faults

Both configurations also had ``frozen`` and ``antenna`` not applicable. The
notes of each run are those of release 1.3.2's runs: equivalence and the
RTL match compared with ``scan_en`` = 0, the SRAM paths and power are
estimates from typical-only views and stated figures, the DRC deck ran on 74
of 368 windows, and ``rst_n`` and ``ring_rst_n`` are timed by
``set_max_delay`` alone.

Own checks
----------

``make -k checks SIGNOFF_OUT=build/signoff_950`` and ``make hold-cells``
in the same run::

   PASS utilization 48.15%, 47 to 49% allowed
   PASS SLVT 24.33% of cells, at most 28%
   core_clk: 10297 sinks (12 SRAM), latency 357.6 to 375.6 ps, skew 18.1 ps    (SS)
   ring_clk: 88 sinks (0 SRAM), latency 127.6 to 129.5 ps, skew 1.9 ps         (SS)
   PASS clock tree at SS
   core_clk: 10297 sinks (12 SRAM), latency 190.5 to 214.5 ps, skew 24.0 ps    (FF)
   ring_clk: 88 sinks (0 SRAM), latency 64.6 to 66.9 ps, skew 2.3 ps           (FF)
   PASS clock tree at FF
   PASS VDD: 10.79 mV at virus power, 13.48 mV (2.14%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 8.71 mV at virus power, 10.89 mV (1.73%) at 1.25 times, limit 18.9 mV (3%)
   ORDER PASS: 16 chains traced from scan_in to scan_out in the record's order
   SCAN PASS: 16 chains, 782 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 00000a05
   netlist: build/route/novara_rpl.v, 110597 cells, 4187 hold cells (hold<N> instances)
            scan 629, input 3077, output 0, register 481

``make ir-phase`` with the VSS bump at the centre, at the 950 MHz grade's
power (``signoff/novara_rpl_950_vss_centre.toml``)::

   PASS  ir           2 of 2 items passed, 1945 s
   SIGNOFF PARTIAL novara_rpl_950_vss_centre (not signed off): 1 passed; not run: lock, design, ...
   PASS VDD: 8.75 mV at virus power, 10.93 mV (1.74%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 10.61 mV at virus power, 13.26 mV (2.10%) at 1.25 times, limit 18.9 mV (3%)

The partial verdict is that of the check ``ir`` alone, which is all that
the target runs; that phase is solved by the same check but is part of
neither signed-off configuration (integration notes, Power and bumps).

``make signoff`` exited with 0 at 07:58, 5 hours and 5 minutes after its
start.

Figures
-------

From the two release runs, in ps unless given otherwise.

=====================================  =====================  =====================  =====================
target                                 limit                  850 MHz                950 MHz
=====================================  =====================  =====================  =====================
setup, func, SS / TT / FF              slack >= 0             +72.6 / +114.1 /       +10.6 / +114.1 /
                                                              +133.1                 +133.1
setup, shift, SS / TT / FF             slack >= 0             +979.8 / +1,049.1 /    +855.8 / +925.1 /
                                                              +1,083.8               +959.8
hold, SS / TT / FF, both modes         slack >= 0             +42.5 / +25.5 / +16.0  +42.5 / +25.5 / +16.0
power at the virus run                 (reported)             40.33 mW, 22.95 mW of  42.08 mW, 23.01 mW of
                                                              it the macros          it the macros
clock power                            (reported)             3.29 mW                3.66 mW
IR at virus power (``ir``)             (the check's limit)    1.70%                  1.71%
IR at 1.25 times virus power, VDD      3% on each rail        2.12% VDD, 1.71% VSS   2.14% VDD, 1.73% VSS
bump at the centre
IR, VSS bump at the centre             3% on each rail        (not run)              1.74% VDD, 2.10% VSS
clock skew, port skew                  (the check's limits)   24.7, 11.6             24.7, 11.6
mutants caught                         85% of 30, 70% of 20   29 of 30, 20 of 20     29 of 30, 20 of 20
coverage, lines and branches           90%                    100%, 100%             100%, 100%
bench cycles                           (recorded)             3,481                  3,484
timed endpoints                        (recorded)             44,038                 44,038
placed cells                           (reported)             110,585                110,585
=====================================  =====================  =====================  =====================

The 850 MHz IR at 1.25 times comes from ``python3 scripts/check_ir.py --out
build/signoff_full`` on that run's solution, run after it in the same
checkout; ``make signoff`` itself checks the rails on the 950 MHz run's
solution, the grade of the higher power.

Checksums
---------

=================  ===========================
file               SHA-256 (first 16 digits)
=================  ===========================
DEF                5846f33f30b1cf9e
GDS                7ede108264cdb4f2
netlist            1b97224cab968b19
=================  ===========================

Not run
-------

The VSS bump phase at the 850 MHz grade's power (``make signoff`` solves it
at the 950 MHz grade's, the higher), ``make view-check``, ``make
sram-slack`` and ``make grade-paths`` (their figures are those of the run
record Release 1.4, on the same DEF and views), and CI's ``.ci/run`` as a
whole.
