Release 1.0.1
=============

Release 1.0.1 of Novara-RPL is commit 1dcea7f. It keeps the RTL frozen at
commit 0f34e8a and the layout of release 1.0 (DEF sha256 3aa847ec), and
closes the three verification gaps of 1.0 by runs. The release run was
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff_release``
in a clean checkout of that commit with an empty build folder, alone on the
machine, on 2026-12-24:

====================================  ===============  =========================
step                                  time (UTC)       duration
====================================  ===============  =========================
synthesis, layout, GDS, views         10:22 to 10:31   9 minutes
``signoff run ... --release -j 4``    10:31 to 12:37   7,566 s (2 h 6 min)
the project's own checks              12:37 to 12:44   7 minutes
====================================  ===============  =========================

Verdict
-------

The sign-off command's last line::

   SIGNOFF PASS novara_rpl: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is pending: there is no pending list, and ``record`` (22 of 22
items) found every figure of ``runs/signoff.csv`` equal to the run's. The
``make`` command then ran the project's own checks, each to its end, and
exited with status 2 because one of them, ``check-skew``, fails at SS (a
listed miss, see Open)::

   PASS VDD: 10.77 mV at virus power, 13.46 mV (2.14%) at 1.25 times, limit 18.9 mV (3%), worst of 248547 pins at u_payload_t1_odd_hi.u_macro (121.3660, 10.8000) um
   PASS VSS: 8.87 mV at virus power, 11.08 mV (1.76%) at 1.25 times, limit 18.9 mV (3%), worst of 248547 pins at u_payload_t0_even_hi.u_macro (81.7140, 217.7760) um
   core_clk: 10444 sinks (12 SRAM), latency 318.9 to 370.3 ps, skew 51.3 ps
   FAIL core_clk skew 51.3 ps, target 30 ps
   core_clk: 10444 sinks (12 SRAM), latency 173.9 to 203.0 ps, skew 29.1 ps
   PASS clock tree at FF
   PASS SLVT 20.01% of cells, at most 28%
   PASS utilization 48.95%, 47 to 49% allowed
   SCAN PASS: 16 chains, 792 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 40000a02

The bench ran all twelve runs on the RTL (16 of 16 items) and on the
synthesized and final netlists from four starts each (``gatesim``, 24 of
24), with the new cases in them.

Changes since release 1.0
-------------------------

No RTL, constraint or layout script changed, and no case failed, so no ECO
was needed and the layout is that of release 1.0.

- Fill return contract (design review, V-1). The unit accepts a fill from
  the cycle after the last response that names its ID, and a fill in the
  cycle of the first response that names an ID is a recorded protocol
  error (interface specification, Data cache, and the integration notes).
  The RTL already checked a fill against the misses of the same W1. Rule
  M-1 was rewritten, the pipeline model accepts such a fill and checks it
  as the list manager does, and its failing runs ``pipeline_fill_gap``
  (fill table alone), ``pipeline_fill_same_cycle`` and
  ``pipeline_fill_keeps_id`` stop with their errors. The message model is
  unchanged (models chapter, M-1).
- The testbench's data cache checks every fill on the ports against the
  generations named before its cycle. Both random runs and ``fill_reuse``
  return fills from one cycle after their last response, and print how
  many did so.
- New directed cases: ``fill_next``, ``reuse_next``, ``two_fills_next``,
  ``reuse_limit``, ``error_limit`` and ``write_back_next`` in ``hazards``,
  and ``reserve_held``, ``reserve_held_fill`` and ``walk_order`` in
  ``long_chain``. ``always_ready`` has new cycles in which the consumer
  passes its producer.
- ``make bench-bad`` runs 19 failing variants of these cases in the
  simulator, each of which must end in its own failure message, and is
  part of ``make ci``.
- ``make gds`` sets every library and structure date of the GDS to
  1970-01-01, so the same DEF gives the same GDS (``check-gds``).
- The floorplan picture of the plan is drawn from the released DEF.
- ``make model`` runs with four threads.

Runs of the cases
-----------------

From the bench runs of the release run (Verilator, as sign-off builds it):

=====================  ====================================================  ==========================
gap                    what the bench counted                                run
=====================  ====================================================  ==========================
V-1, fill one cycle    random seed 1: 818 of 1,914 fills at one cycle, 106   random, fill_reuse,
after its response     after a reusing response, 49 cycles with both fills   hazards
                       at one cycle; seed 2: 836 of 1,854, 96, 43;
                       fill_reuse: 405 of 857, 98, 22. Directed cases
                       accepted each fill with ERROR bit 2 clear, and the
                       limit case set bit 2 and was ignored; random runs
                       10 and 8 one-cycle fills onto written-back entries
V-2, producer held in  C1 and C2 offered twice while P was held (first in   long_chain
the queue              978), P's cancel seen in 980, no consumer taken into
                       the reserve meanwhile, all three reissued once
V-3, consumer passes   C first offered in 840, P in 842, P reissued first,   long_chain
its producer           each once
=====================  ====================================================  ==========================

``make model`` on the same commit passed 26 of 26 runs (698 s): the
pipeline model with 5,078,628 states in 41 s, the message runs unchanged.
``make bench-bad`` failed each of its 19 variants with its own message
(14 for the three gaps, 5 for the findings of the independent reading).
Mutants and coverage are those of the release run below.

Targets
-------

"release" is the sign-off command's run above, and a check's name is the
project's own check run by the same ``make signoff``. The last rows (view
check, SRAM read path, other bump phase) were not repeated, since the
layout, netlist, SPEF and views are byte for byte those of release 1.0;
their figures are from the 1.0 release record on the same files.

=============================  ======================  ==================================  ==========================
target                         goal                    result                              run
=============================  ======================  ==================================  ==========================
core clock, setup at SS        1.176 ns, slack >= 0    +50.1 ps (func), +988.1 ps          release, slack
                                                       (shift)
setup at TT and FF, func       slack >= 0              +189.3 ps, +259.6 ps                release, slack
setup at TT and FF, shift      slack >= 0              +1053.5 ps, +1088.6 ps              release, slack
hold, every corner             slack >= 0              +15.5 ps at FF (both modes), +24.4  release, slack
                                                       ps at TT, +36.2 ps at SS
IR drop at virus power         2.4% (limit)            VDD 1.71% (10.8 mV), VSS 1.41%      release, ir
                                                       (8.9 mV)
IR drop at 1.25 x virus power  3% on each rail         VDD 2.14%, VSS 1.76%                check-ir
outline                        at most 34,953 um2      152.658 x 228.960 um, 34,952.6 um2  release, goals
utilization                    48%                     48.95% at the floorplan with scan   check-util
SLVT share                     at most 28% of cells    20.01% routed                       check-slvt
picks a cycle                  at least 4.0            4.00                                release, bench
reissues a cycle               at least 2.0            2.00                                release, bench
one thread's reissues a cycle  at least 2.0            2.00                                release, bench
miss to cancel                 at most 3 cycles        3                                   release, bench
fill to first reissue          at most 5 cycles        4                                   release, bench
mutants caught                 26 of 30, 14 of 20      29 of 30, 19 of 20                  release, mutants
coverage                       90% lines and branches  100% lines, 100% branches           release, coverage
clock skew, core_clk at SS     about 30 ps             51.3 ps (missed); registers alone   check-skew
                                                       35.5 ps
clock skew, core_clk at FF     about 30 ps             29.1 ps                             check-skew
insertion delay at SS          about 450 ps            370.3 ps                            check-skew
scan shift, final netlist      16 chains flushed       passed (792 shift cycles)           scan-sim
BIST, final netlist            all twelve macros pass  passed (2,673 core cycles)          bist-sim
no unknown control output      after reset, idle       passed                              x-reset
power at the virus workload    (reported)              40.08 mW, 22.86 mW of it the SRAMs  release, power
Liberty model against block    no arc optimistic       0 of 300 by more than 0.5 ps        view-check (1.0)
SRAM read path at SS           slack >= 0 (estimate)   +83.1 ps                            sram-slack (1.0)
other bump phase, 1.25 x       3% on each rail         VDD 1.81%, VSS 2.16% (VSS bumps at  ir-phase (1.0)
                                                       the centre)
placed instances               about 105,000           107,137 after placement, 111,815    place; release, size
                                                       cells routed
=============================  ======================  ==================================  ==========================

Every figure of the release run equals the release 1.0 run and
``runs/signoff.csv``. The mutant survivors are the same two as in 1.0 (27
and 107, design review, Mutants without a port effect).

Checksums
---------

``make release-hashes`` on the release build (SHA-256)::

   29c18c06317ed9125a96deb015599183df965cc89db293c94b2af9fb4de193e8  novara_rpl.gds
   641e049ce97ccb7cb6d881f88bf30e4edf057011ce3e1c5bd7380319800a2b1b  novara_rpl.v
   dedacd8c038364aa2ade2cdeb87f7152a787c26895be418592d5e02e74320f8d  novara_rpl_SS.spef
   a1e35cdfc18701937215d5b530bd40f9794b8b896b7b8affb2588a70440ed125  novara_rpl_TT.spef
   ccd29b505128a0414e25447b11a96d70a3fda3a2f4ebf1bbb75ebd72cf63ed6f  novara_rpl_FF.spef

The committed hand-off views (LEF, Liberty at SS, TT and FF, SDC of both
modes) equal the ones this run built (``rebuilt``, 6 of 6) and are
unchanged from release 1.0.

The routed DEF is ``3aa847eca5581dd72ad6824759b42aed550d4afcfd709680f96c5ce0eb1778a9``.

Clean rebuild
-------------

This clean checkout rebuilt the same DEF, netlist, SPEF at every corner and
hand-off views, byte for byte, as the working build of release 1.0. Its GDS
equals byte for byte the GDS that the working build's flow writes from the
same DEF (the merge of the working build with its dates set by
``flow/gds_dates.py``, and a merge of a copy of that DEF in another
folder), so the release has one GDS checksum, 29c18c06. The 1.0 release
record gives 02bcdb82 for the GDS of that run, which still held its build
dates.

Not checked
-----------

What the release run did not judge, from its notes and the checks that
did not apply:

- ``antenna``: the kit has no antenna rules. ``levels``: one level, no
  hardened block. ``faults``: no fault is listed. ``frozen``: nothing is
  frozen in the configuration.
- DRC ran on 74 of the die's 368 windows; 84,281 markers in 13 rules that
  the kit's stock blocks break too were not judged. The SRAMs are black
  boxes taken as their LEF pins in DRC and LVS.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck, and no device was extracted.
- Equivalence (netlist and RTL) was compared with ``scan_en`` at 0 only,
  and the sixteen scan outputs were not compared; the scan simulation on
  the netlist covers the chains.
- Crossings: structure only (Gray coding, pulse widths and data stability
  are left to the bench); the shift mode was not searched.
- Paths that touch the SRAMs are estimates, since their timing views are
  typical only; their power is the stated figure, so power and IR drop are
  estimates too. The IR analysis is static with ideal supplies at the bump
  points; glitch power is left out.
- One set of RC rules serves the slow and the fast corner. Nets with a
  non-default rule were held to the LEF's spacing. Neither Liberty nor the
  constraints limit fanout.
- ``make view-check``, ``make sram-slack`` and ``make ir-phase`` were not
  run on this build (see Targets).
- The bench cannot see inside the unit, so the write-backs behind the V-5
  count are estimated from the port traffic.

Open
----

- The clock skew aim of about 30 ps is missed at SS: 51.3 ps over all
  sinks, 35.5 ps among the registers, since the SRAM clock pins sit up to
  30 ps from the registers' mean. FF passes with 29.1 ps. Timing at every
  corner includes this skew and passes.
- The SRAM timing and power are estimates (integration notes, SRAM timing
  and power).
- The reference model does not check the walk order between list pairs in
  random traffic (design review, V-4). Two guards of the new cases have no
  failing variant: that H0 is refused in the cycle of the error fill in
  ``error_limit``, and that X is parked after fill 5 in ``always_ready``.
- The write-backs that the random runs count for V-5 are estimated from
  the port traffic, since the bench does not see inside the unit.
