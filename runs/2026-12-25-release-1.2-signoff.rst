Release run of both configurations: release 1.2 signed off
==========================================================

Release 1.2 of Novara-RPL is signed off at commit 7ce564b. Its design
inputs (RTL, patches, scripts, constraints, configurations, views) equal
those of fec3a31, the commit of its first release run
(``runs/2026-12-25-release-1.2.rst``); the commits between them recorded the
one figure that that run found missing (die_aspect_ratio) and the run
itself. ``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of
7ce564b under ``/work`` with an empty build folder on 2026-12-25, at four
jobs:

======================================  ===============  ==================
step                                    time (UTC)       duration
======================================  ===============  ==================
synthesis, layout, GDS and views        05:06 to 05:22   16 minutes
sign-off, release 1.1's configuration   05:22 to 06:54   5,504 s
sign-off, release 1.2's configuration   06:54 to 08:12   4,660 s
the project's own checks                08:12 to 08:16   4 minutes
the other bump phase (``ir-phase``)     08:16 to 08:41   25 minutes
======================================  ===============  ==================

Each sign-off step is ``signoff run CONFIG --release -j 4`` with
``signoff/novara_rpl.toml`` and then ``signoff/novara_rpl_eco.toml``; the
first step builds release 1.1's database, the change, their GDS and views.

Verdicts
--------

Release 1.2's configuration::

   PASS  frozen       12 of 12 items passed, 317 s
   PASS  equiv        6 of 6 items passed, 730 s
   PASS  slack        36 of 36 items passed, 1408 s
   PASS  ir           2 of 2 items passed, 1994 s
   PASS  drc          3 of 3 items passed, 3027 s
   PASS  mutants      2 of 2 items passed, 3254 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS novara_rpl_eco: 31 passed; not applicable: antenna, levels, faults

Nothing of it is pending. Every check passed: lock, rebuilt (the committed
LEF, Liberty, SDC and spare list equal the built ones, 7 of 7), placement,
size, grid, structure, design, frozen, LVS, equiv (against the synthesized
changed RTL), crossings (7 of 7), coverage, rtl, bench (16 of 16),
parasitics, electrical, slack, corners, macros, power, IR, routing, gatesim
(24 of 24), DRC, mutants, clocks, exceptions, constrained, sdc, goals and
record. ``antenna`` (the kit has no antenna rules), ``levels`` (no hardened
block) and ``faults`` (none listed) do not apply.

Release 1.1's configuration, on the same commit::

   FAIL  goals        8 of 9 items passed, 0 s
           fail die_area_um2: 33650 (at most 30000) [open: 33,650.2 um2 against the release's bar of 30,000 um2; ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL novara_rpl (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Its one failed item is its own die-area goal of 30,000 um2, which the
pending list holds (``[open: ...]``); every other check passed, as in its
own release run at 52fd282 (``runs/2026-12-24-release-1.1.rst``).

The project's own checks on the changed layout::

   PASS VDD: 11.49 mV at virus power, 14.37 mV (2.28%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 8.36 mV at virus power, 10.44 mV (1.66%) at 1.25 times, limit 18.9 mV (3%)
   FAIL ring_clk skew 94.3 ps, target 30 ps
   PASS clock tree at FF
   FAIL check-skew
   PASS SLVT 17.74% of cells, at most 28%
   PASS utilization 48.89%, 47 to 49% allowed
   SCAN PASS: 16 chains, 781 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 40000a02
   PASS VDD: 8.99 mV at virus power, 11.24 mV (1.78%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)
   PASS VSS: 9.95 mV at virus power, 12.44 mV (1.97%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)

``make`` exited with status 2: release 1.1's configuration ended in SIGNOFF
FAIL on its listed goal, and ``check-skew`` failed on the ring clock's
spread, which the pending list holds with the hookups tried
(``runs/2026-12-25-eco-1.2.rst``).

Figures
-------

Every figure of release 1.2's configuration equals that of its run at
fec3a31:

=================================  ===================  =====================
figure                             release 1.1          release 1.2
=================================  ===================  =====================
setup func SS, TT, FF              +50.1, +202.9,       +50.0, +202.3,
                                   +266.5 ps            +266.1 ps
setup shift SS, TT, FF             +971.7, +1,043.6,    +868.6, +977.5,
                                   +1,082.5 ps          +1,034.5 ps
hold SS, TT, FF, both modes        +41.1, +23.8,        +29.8, +18.2,
                                   +12.9 ps             +9.4 ps
IR at virus power                  VDD 1.82%,           VDD 1.82%,
                                   VSS 1.33%            VSS 1.33%
IR at 1.25 x, both bump phases     VDD 2.28%, 1.78%;    VDD 2.28%, 1.78%;
                                   VSS 1.66%, 1.97%     VSS 1.66%, 1.97%
power, virus workload              38.97 mW             38.98 mW
clock skew (sign-off), port skew   27.5 ps, 16.7 ps     95.3 ps, 16.7 ps
crossings found                    26                   31
mutants                            93.3%, 95%           96.7%, 100%
cells added, removed, resized,     (none)               0, 0, 0, 0
moved
nets rerouted                      (none)               116
placed instances                   103,519              103,519
synthesized cells                  80,914               81,633
=================================  ===================  =====================

Checksums
---------

The clean checkout gave the same files as the working build and as the run
at fec3a31::

   5007adb510eb234b148ebae550b6cfb84ef0de020bcd868c05c4d2853ab337ca  build/route/novara_rpl.def (release 1.1)
   5d4d7e152034c7af6232fed0b3d98a3b4b471329630d87b11f823b9f3658e339  build/eco/route/novara_rpl.def
   066b99ab19e847e7172b2cdee300d8652edbad569aca97d1adf8e4842dba262c  novara_rpl.gds
   fe06efe7961dc63e1ee459b66c3d9b3393ef98d26b172747bbe2564b76125fa8  novara_rpl.v
   185427b8808f1dd73de9352620b8d492c6dfd9bc57193d35e2f997bea25cf472  novara_rpl_SS.spef
   27d8905317cb6ffbebc7b75dc1d8ebac0499acc3f46ce6e499cf8073ea3a219c  novara_rpl_TT.spef
   26a6bd19bc6061063b1545d96bfb455fa820b4c6a8caa5a6433c5fd2ed61c2c4  novara_rpl_FF.spef

The LEF, the three Liberty views, both SDC views and the spare list in
``views/`` equal the built ones byte for byte (``cmp``, and sign-off's
``rebuilt``).

Equivalence of the changed netlist
----------------------------------

After the release run, ``make eco-equivalence`` (commit 7067100) proved the
changed routed netlist equal to the changed RTL in under 2 minutes at four
threads, on the working build, whose netlist has the checksum above: the
checker found ``build/eco/route/novara_rpl.v`` equivalent to the RTL and
exited with 0.

The job is guided by the stages of both syntheses (the changed RTL's and
release 1.1's, from which the netlist comes) and names the eleven spare
flops after the registers that they hold, read from their data nets; the
registers stay free, so the names only guide the search. Earlier jobs on
the same netlist ended with no answer (exit 2): with the changed RTL's
stages alone (15 minutes at two threads; 14 minutes at four with the flops
named), from reset with the flops named (40 minutes, the search's share of
the budget spent), with the flops named and release 1.1's stages alone
(14 minutes), and with both stages but the flops unnamed (4 minutes).
Release 1.1's routed netlist against its own RTL, with its own stages,
ended equivalent in 24 s. ``make eco-equivalence-bad`` swaps two tie inputs of the
revision gate (``spare_117_aoi21``, so that ID[8] reads 1 for every flit) in
a copy and ends with a difference found (exit 1). A copy with two clear-mask
flops swapped (``spare_105_sdfh`` and ``spare_104_sdfh``) ended with no
answer (exit 2, 12 minutes) instead of a difference: the check does not
pass on it, but gives no counterexample, and that case is not in the make
target.

Not run
-------

- ``make eco-view-check`` was not repeated on this checkout: its inputs, the
  views above, equal those of the working build's run
  (``runs/2026-12-25-eco-1.2.rst``: 0 of 300 arcs).
- The ring clock's spread stays at 94.3 ps against the 30 ps aim.
