Sign-off of the 950 MHz layout
==============================

Layout L3 of the run record Layout of the 950 MHz grade (commit a7875bd,
views of commit 3849526) was given to the sign-off command in the working
build: a whole run of ``signoff/novara_rpl_950.toml`` with ``--record`` at
four jobs (98 minutes), then a whole run of ``signoff/novara_rpl.toml``
with ``--record`` (87 minutes). These are runs of the working build, not
the release run from a clean checkout. The working build's L3 had been
routed from a stray constraint file and is not the layout that the
committed flow builds (run record Layout of the 950 MHz grade, Rebuild from
the committed files); the release layout's figures are in the run record
Release 1.3.

The 850 MHz configuration ended in SIGNOFF PASS with nothing pending::

   SIGNOFF PASS novara_rpl: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 950 MHz configuration ended in SIGNOFF FAIL. Every check of the layout
passed: timing in both modes at SS, TT and FF, crossings, electrical rules,
DRC, LVS, routing, power, IR drop, equivalence and the goals. What failed is
the testbench's run ``resets`` at 1.052 ns, and with it the checks that need
every run to pass (coverage, mutants) or repeat it on the netlists
(gatesim)::

   OPEN  bench        15 of 16 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   SIGNOFF FAIL novara_rpl_950 (not signed off): 25 passed; failed: coverage, mutants, gatesim; open: bench; not applicable: frozen, antenna, levels, faults, record

The run failed on its first clear after a core reset::

   fail run/test=resets: BENCH FAIL core cycle 6263: first clear cycle after a core reset is E + 30, outside E + 25 to E + 29, after: test resets, seed 1, SLOTS 12, clock 1.052 ns

The locked testbench holds that clear to core cycles E + 25 to E + 29, the
window at 1.176 ns. The interface specification gives E + 26 to E + 30 at
1.052 ns (Error clears), since the handshake runs in ring cycles of 4 ns
and the core cycles are shorter. The RTL is unchanged between the grades,
and the 850 MHz configuration passes the same run. Each of the four items
stands on the pending list. The gatesim rows were added after the run had
read the list, which is why that check reads FAIL and not OPEN.

Timing
------

Worst slack by sign-off's own extraction, in ps:

=======  ======  ===============  ===============  =====
mode     corner  setup, 850 MHz   setup, 950 MHz   hold
=======  ======  ===============  ===============  =====
func     SS      +96.8            +20.2            +39.0
func     TT      +229.4           +171.4           +23.7
func     FF      +285.7           +227.7           +14.7
shift    SS      +967.7           +843.7           +39.0
shift    TT      +1,040.0         +916.0           +23.7
shift    FF      +1,079.1         +955.1           +14.7
=======  ======  ===============  ===============  =====

Shift mode has the same clocks in both configurations, and its setup
differs only through the crossing bound, 1,176 ps or 1,052 ps. At 850 MHz
the worst setup path is the wake index input into the W0 gather at its 470
ps budget::

   0.0968 iq_wake_index[14] -> u_matrix.g_wake[2].base_q[2]$_DFF_P_

The worst setup path at 1.052 ns is the picker's, 10 ps better than the
flow's +10.4 ps::

   0.0202 u_matrix.g_group[7].age_n[19]$_SDFF_PP0_ -> u_cancel_picker.pick_index[11]$_SDFF_PP0_

The worst hold paths at FF are the same in both modes, inside a matrix row
group's age registers and the slot tracker's miss slots::

   func  FF  0.0147 u_matrix.g_group[7].age_n[9]$_SDFF_PP0_ -> u_matrix.g_group[7].age_n[0]$_SDFF_PP0_
   func  FF  0.0158 u_slot_tracker.c1_miss_slot[10]$_SDFF_PP0_ -> u_slot_tracker.c1_miss_slot[33]$_SDFF_PP0_
   shift FF  0.0147 u_matrix.g_group[7].age_n[9]$_SDFF_PP0_ -> u_matrix.g_group[7].age_n[0]$_SDFF_PP0_
   shift FF  0.0158 u_slot_tracker.c1_miss_slot[10]$_SDFF_PP0_ -> u_slot_tracker.c1_miss_slot[33]$_SDFF_PP0_

Clock skew by sign-off's clocks check is 29.9 ps and port skew 16.1 ps.
The mean clock arrival at the registers is 307.2 ps at SS, 220.5 ps at TT
and 171.8 ps at FF for ``core_clk``, and 126.9, 87.4 and 65.6 ps for
``ring_clk``.

Power and IR drop
-----------------

The virus run draws 39.58 mW at 1.176 ns and 41.30 mW at 1.052 ns, 23.0 mW
and 23.1 mW of it in the macros. Static drop at 1.25 times that power
(``make check-ir`` on each run, ``make ir-phase`` for the other phase):

============================  ================  ================  ================  ================
bump phase                    VDD, 850 MHz      VSS, 850 MHz      VDD, 950 MHz      VSS, 950 MHz
============================  ================  ================  ================  ================
VDD at the centre (sign-off)  16.15 mV, 2.56%   11.23 mV, 1.78%   16.77 mV, 2.66%   11.36 mV, 1.80%
VSS at the centre             12.65 mV, 2.01%   13.68 mV, 2.17%   13.27 mV, 2.11%   14.11 mV, 2.24%
============================  ================  ================  ================  ================

The worst VDD pin is a clock leaf buffer at the north edge (139.4, 226.0
um), and the worst VSS pin in the first phase a payload macro. Each rail
stays within the 3% limit in both phases.

Other checks
------------

================================  ==========================================
check                             result
================================  ==========================================
``make view-check``               0 of 300 arcs optimistic by more than
                                  0.5 ps, at SS and FF
``make scan-sim``                 16 chains, 781 shift cycles, passed
``make bist-sim``                 twelve macros in 2,673 core cycles, passed
``make x-reset``                  passed on the final netlist
``make check-util``               48.02%
``make check-slvt``               20.79%
``make check-skew``               SS passed (core 19.5 ps, ring 4.2 ps), FF
                                  failed (core 30.9 ps against 30 ps)
``make hold-cells``               4,184 hold cells, 569 on scan paths
``make rtl-bad``                  25 of 25 broken copies behave as listed
mutants and coverage, 850 MHz     29 of 30 and 20 of 20 caught, each with
configuration (continuous         one proved equivalent; 100% of 887 lines
integration on f8d0247)           and 309 branches
================================  ==========================================

Release 1.2 against 1.3
-----------------------

=================================  ========================  ========================
figure                             release 1.2 (7ce564b)     release 1.3 layout L3
=================================  ========================  ========================
setup func SS / TT / FF, 850 MHz   +50.0 / +202.3 / +266.1   +96.8 / +229.4 / +285.7
setup func SS / TT / FF, 950 MHz   -83.3 at SS (flow)        +20.2 / +171.4 / +227.7
setup shift SS / TT / FF           +868.6 / +977.5 /         +843.7 / +916.0 /
                                   +1,034.5                  +955.1 (950 MHz run)
hold SS / TT / FF, both modes      +29.8 / +18.2 / +9.4      +39.0 / +23.7 / +14.7
power at the virus run             38.98 mW at 850 MHz       39.58 mW at 850 MHz,
                                                             41.30 mW at 950 MHz
IR VDD / VSS, first phase          2.28% / 1.66%             2.56% / 1.78% (850 MHz),
                                                             2.66% / 1.80% (950 MHz)
IR VDD / VSS, other phase          1.78% / 1.97%             2.01% / 2.17% (850 MHz),
                                                             2.11% / 2.24% (950 MHz)
core_clk skew SS / FF              26.8 / 23.5 ps            19.5 / 30.9 ps
ring_clk skew SS / FF              94.3 / 45.5 ps            4.2 / 3.4 ps
SLVT share                         17.74%                    20.79%
hold cells scan / input / output   3,426 / 2,988 / 0 / 323   569 / 2,878 / 4 / 733
/ register (hold<N> cells)
placed cells (sign-off)            103,519                   103,565
die area                           33,650.2 um2              34,292.2 um2
=================================  ========================  ========================
