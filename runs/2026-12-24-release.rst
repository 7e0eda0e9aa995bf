Release 1.0
===========

Release 1.0 of Novara-RPL is commit f2ad02e: the RTL frozen at commit
0f34e8a and the layout that the flow of commit bd89029 builds from it. The
release run was ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_OUT=build/signoff_release`` in a clean checkout of that commit with
an empty build folder, alone on the machine, on 2026-12-24:

====================================  ===============  =========================
step                                  time (UTC)       duration
====================================  ===============  =========================
synthesis, layout, GDS, views         02:18 to 02:26   8 minutes
``signoff run ... --release -j 4``    02:26 to 04:24   7,087 s (1 h 58 min)
the project's own checks              04:24 to 04:29   5 minutes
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
   core_clk: registers 334.8 to 370.3 ps, mean 348.1 ps
   FAIL core_clk skew 51.3 ps, target 30 ps
   core_clk: 10444 sinks (12 SRAM), latency 173.9 to 203.0 ps, skew 29.1 ps
   PASS clock tree at FF
   PASS SLVT 20.01% of cells, at most 28%
   PASS utilization 48.95%, 47 to 49% allowed
   SCAN PASS: 16 chains, 792 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 40000a02

The scan and BIST simulations ran on the released netlist
(``build/route/novara_rpl.v`` of this run): all sixteen chains shifted a
pattern through (fifteen of 695 or 696 flops and one of 78), and the BIST
tested all twelve macros through the ring registers.

After the release run, on the same build folder: ``make release-hashes``,
``make view-check``, ``make sram-slack`` and ``make ir-phase`` (the other
bump phase), whose figures follow.

Targets
-------

"release" is the sign-off command's run above, and a check's name is the
project's own check run by the same ``make signoff``; the last four rows
come from the runs after it, on the same build.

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
Liberty model against block    no arc optimistic       0 of 300 by more than 0.5 ps        view-check
SRAM read path at SS           slack >= 0 (estimate)   +83.1 ps                            sram-slack
other bump phase, 1.25 x       3% on each rail         see Bump phases                     ir-phase
placed instances               about 105,000           107,137 after placement, 111,815    place; release, size
                                                       cells routed
=============================  ======================  ==================================  ==========================

Every figure equals the README's targets table and the record run of commit
09cef2a (``runs/2026-12-23-release-signoff.rst``); the report's figures
also equal ``runs/signoff.csv``, which the ``record`` check compared.

Other figures of the release run: 89,434 cells after synthesis, 10,510
registers, 44,586 timed endpoints, 104 excepted; clock arrival of
``core_clk`` 339.2 / 238.0 / 181.2 ps at SS / TT / FF, port skew 18.1 ps;
wire 1.251 m with 1,563,595 vias and no router violation; DRC 0
violations.

Bump phases
-----------

``make ir-phase`` ran the sign-off command's ir check with the VSS bumps at
the centre, and the project's IR check on its solution:

::

   PASS VDD: 9.11 mV at virus power, 11.38 mV (1.81%) at 1.25 times, limit 18.9 mV (3%), worst of 248547 pins at u_payload_t0_even_hi.u_macro (81.7140, 218.1600) um
   PASS VSS: 10.88 mV at virus power, 13.60 mV (2.16%) at 1.25 times, limit 18.9 mV (3%), worst of 248547 pins at sram_clock_buffer_120492 (142.6680, 228.4200) um

======  ====  ===================  ===================  ==========================
centre  rail  virus power          1.25 times           run
======  ====  ===================  ===================  ==========================
VDD     VDD   10.77 mV (1.71%)     13.46 mV (2.14%)     release, ir; check-ir
VDD     VSS   8.87 mV (1.41%)      11.08 mV (1.76%)     release, ir; check-ir
VSS     VDD   9.11 mV (1.45%)      11.38 mV (1.81%)     ir-phase
VSS     VSS   10.88 mV (1.73%)     13.60 mV (2.16%)     ir-phase
======  ====  ===================  ===================  ==========================

Both phases meet 3% at 1.25 times virus power, as in the record of the
release layout. The signed-off phase is VDD at the centre, and the
tile-pitch rule of the integration notes stands.

``make view-check`` gave ``300 checks, 0 optimistic by more than 0.5 ps, 0
timed on one side only``, the same as the Liberty comparison on this layout
(largest difference +0.8 ps, the late clock-to-output of
``iq_pick_index[0]`` at SS). ``make sram-slack`` gave the SRAM read path
+83.1 ps at SS and +391.0 ps at FF, and the SRAM input hold +30.8 ps at FF,
estimates from the typical-only views.

Checksums
---------

``make release-hashes`` on the release build (SHA-256)::

   02bcdb820b52d0b335da962d1f90feb6650d23faeb55d04d555e5826452acfa5  novara_rpl.gds
   641e049ce97ccb7cb6d881f88bf30e4edf057011ce3e1c5bd7380319800a2b1b  novara_rpl.v
   dedacd8c038364aa2ade2cdeb87f7152a787c26895be418592d5e02e74320f8d  novara_rpl_SS.spef
   a1e35cdfc18701937215d5b530bd40f9794b8b896b7b8affb2588a70440ed125  novara_rpl_TT.spef
   ccd29b505128a0414e25447b11a96d70a3fda3a2f4ebf1bbb75ebd72cf63ed6f  novara_rpl_FF.spef

The committed hand-off views, equal to the ones this run built (sign-off's
``rebuilt`` check, 6 of 6)::

   69f2236742f59e69585bd1100231068a3c73c6f7c216aa729ce50831e34d6c65  views/novara_rpl.lef
   c0963ad61dbd686099e5389cf62b9eecb889fbd17f66900d310aab34cae003b9  views/novara_rpl_SS.lib
   0a5cd2db20215863af049a1c2b75ae837753bca33ce07167b3fda02001ab7bb3  views/novara_rpl_TT.lib
   70f69f1da145b3f9bcac429abc1401093184e92bc03abc88a4ab948bddb3dae3  views/novara_rpl_FF.lib
   c514504238336861e0efa2a44e442fbef237a1d8656c6646df5537ffbc7fb193  views/novara_rpl_func.sdc
   49a30fa8f8773b160ae8406eba06874ee905eb622d46c62fa8b9c33dfdb67b7c  views/novara_rpl_shift.sdc

The routed DEF is ``3aa847eca5581dd72ad6824759b42aed550d4afcfd709680f96c5ce0eb1778a9``.

Clean rebuild
-------------

This clean checkout rebuilt the same DEF, netlist and SPEF at every corner
as the working build and the earlier clean checkout of commit 09cef2a, and
the same LEF, Liberty and SDC views as the committed ones. The GDS holds
its creation dates, so its checksum differs from build to build; the
earlier clean checkout showed that only those date fields differ from the
working build. That byte comparison was not repeated for this build.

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

Open
----

- The clock skew aim of about 30 ps is missed at SS: 51.3 ps over all
  sinks, 35.5 ps among the registers, since the SRAM clock pins sit up to
  30 ps from the registers' mean. FF passes with 29.1 ps. Timing at every
  corner includes this skew and passes.
- Three verification gaps stand in the design review (Known verification
  gaps): a fill one cycle after its response is accepted by the RTL but
  driven by no model or bench, and two directed cases no longer show what
  the model run of their name shows.
- The SRAM timing and power are estimates (above, and the integration
  notes, SRAM timing and power).
