Release 1.4
===========

Release 1.4 of Novara-RPL is commit 8b6b4ba. Against release 1.3.2 it holds
the picker's round-robin start at age 15 as a row index, with the same
function, lays the block out in the outline fixed at the RTL freeze
(152.658 by 228.96 um), and lets the setup repair after the tree and on the
routed database spend more cell area for slack. Its floorplan holds 48.15%
utilization, within the 47 to 49% of ``make check-util`` that release 1.3.2
missed at 50.12% (run record Layout of release 1.4).

Runs
----

A clean clone of 2969e34 under ``/work`` on 2026-12-27, with the layout
built by ``make gds views sram-views`` (22:04 to 22:30, 26 minutes, beside
other runs). The DEF, GDS and netlist equal the working build's byte for
byte, and the built LEF and Liberty views equal the committed ones
(``cmp``). The clone then took the sign-off record of the 950 MHz figures
(commit 8b6b4ba), which changes no other file. The clone held these commits
under other hashes, with the same files, since their messages were reworded
after the run.

=========================================  ===============  ====================
step                                       time (UTC)       duration
=========================================  ===============  ====================
synthesis, layout, GDS and views           22:04 to 22:30   26 minutes
``--record`` run, 950 MHz (working build)  21:58 to 22:50   3,125 s
sign-off, 950 MHz configuration            from 22:52       no verdict
the project's own checks (working build)   22:50 to 22:58   8 minutes
``make ir-phase`` (working build)          23:29 to 00:22   53 minutes
=========================================  ===============  ====================

The release run was ``signoff run signoff/novara_rpl_950.toml --release -j 4
--out build/signoff_950``, alone among the sign-off runs on the machine.
The 850 MHz configuration was not run: one run at four jobs holds up to
about 40 GB of the machine's 47 GB, two side by side ran out of memory in
release 1.3.2's runs, and a second run of about 140 minutes would have
ended after this session.

Verdict
-------

The run gave no verdict. Every check that ended passed::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  structure    6 of 6 items passed, 110 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  crossings    7 of 7 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 752 s
   PASS  equiv        6 of 6 items passed, 930 s
   PASS  rtl          6 of 6 items passed, 2166 s
   PASS  bench        16 of 16 items passed, 2305 s
   PASS  coverage     3 of 3 items passed, 2839 s
   PASS  electrical   13 of 13 items passed, 3091 s
   PASS  parasitics   3 of 3 items passed, 3097 s
   PASS  slack        36 of 36 items passed, 3100 s
   PASS  corners      11 of 11 items passed, 3102 s
   PASS  macros       11 of 11 items passed, 3392 s
   PASS  power        4 of 4 items passed, 3535 s
   PASS  ir           2 of 2 items passed, 3757 s
   PASS  routing      6 of 6 items passed, 3915 s
   PASS  gatesim      24 of 24 items passed, 5503 s
   PASS  drc          3 of 3 items passed, 5983 s
   PASS  mutants      2 of 2 items passed, 6417 s

with ``frozen`` and ``antenna`` not applicable. The survivor of the mutant
draw is mutant 29, as in release 1.3.2. The constraint audit of modes
``func`` and ``shift`` at SS (the checks clocks, constrained, exceptions and
sdc) had run for more than 95 minutes each, against about 83 minutes in
release 1.3.2's runs, when this record was written at 8,800 s, and the run
gave no verdict. The run shared the machine with the ``--record`` run, the
VSS-phase IR run, the early runs and a run of the CI stages, which slowed
it.

The record check had not run. The run started with the timed endpoints of
``runs/signoff.csv`` at release 1.3.2's 44,982; release 1.4's early runs
give 44,038 in both configurations (2.1% fewer, with 236 fewer flops), and
that figure was written into the record after the run had started (commit
4c472ed). A new release run is needed for the verdict.

Own checks
----------

``make -k check-util check-slvt check-skew scan-sim bist-sim x-reset
hold-cells`` on the working build (same DEF, GDS and netlist)::

   PASS utilization 48.15%, 47 to 49% allowed
   PASS SLVT 24.33% of cells, at most 28%
   PASS clock tree at SS
   PASS clock tree at FF
   ORDER PASS: 16 chains traced from scan_in to scan_out in the record's order
   SCAN PASS: 16 chains, 782 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 00000a05
   netlist: build/route/novara_rpl.v, 110597 cells, 4187 hold cells (hold<N> instances)

``python3 scripts/check_ir.py --out build/signoff_950`` on the release
run's solution (the static drop of ``make check-ir``), and ``make ir-phase``
with the VSS bump at the centre at the 950 MHz grade's power::

   PASS VDD: 10.79 mV at virus power, 13.48 mV (2.14%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 8.71 mV at virus power, 10.89 mV (1.73%) at 1.25 times, limit 18.9 mV (3%)
   PASS VDD: 8.75 mV at virus power, 10.93 mV (1.74%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)
   PASS VSS: 10.61 mV at virus power, 13.26 mV (2.10%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)

``make sram-slack``, ``make grade-paths`` and ``make view-check`` on the
working build::

   sram SS read setup 160.6
   sram FF input hold 31.4
   func_950       1052.0      0.3        0.0        0
   func           1176.0     71.7        0.0        0
   300 checks, 5 optimistic by more than 0.5 ps, 0 timed on one side only

The view check fails: the Liberty model is optimistic on setup at the wake
inputs, by up to 4.3 ps (``iq_wake_load[1]`` at SS) against the 0.5 ps
allowed, where release 1.3.2's model had no such arc. The cause was not
found in this session, and the integration notes give the top the margin
to add. ``make equivalence-placed`` (equivalent), ``make bench-bad`` (20 of
20) and ``make picker-start`` (four seeds, passed) ran on the same RTL and
layout.

Figures
-------

Figures of the 950 MHz grade, in ps unless given otherwise. Setup, hold and
power are those of the ``--record`` run on the working build (the same DEF,
GDS and netlist); the release run's slack and power checks passed on the
same layout.

=====================================  =====================  ======================
target                                 limit                  950 MHz
=====================================  =====================  ======================
setup, func, SS / TT / FF              slack >= 0             +10.6 / +114.1 /
                                                              +133.1
setup, shift, SS / TT / FF             slack >= 0             +855.8 / +925.1 /
                                                              +959.8
hold, SS / TT / FF, both modes         slack >= 0             +42.5 / +25.5 / +16.0
power at the virus run                 (reported)             42.08 mW, 23.01 mW of
                                                              it the macros
IR at 1.25 times virus power, VDD      3% on each rail        2.14% VDD, 1.73% VSS
bump at the centre
IR, VSS bump at the centre             3% on each rail        1.74% VDD, 2.10% VSS
utilization at the floorplan           47 to 49%              48.15%
SLVT share                             at most 28% of cells   24.33%
synthesized cells                      (reported)             85,139
placed cells                           (reported)             110,585
=====================================  =====================  ======================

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

The 850 MHz configuration (no release run, no ``--record`` of its moved
figures), ``make signoff`` as one command, and ``make equivalence-release``
against its default commit. CI's ``.ci/run`` was not run as a whole in
this session; its stages that the change touches ran one by one as listed
above, and ``make signoff-early`` on the placed layout.
