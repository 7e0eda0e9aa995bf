Sign-off of the 950 MHz layout
==============================

The layout L2 of the run record Layout of the 950 MHz grade (commit
d8c73a8, views of commit 3063ce3) was given to the sign-off command in the
working build: a whole run of ``signoff/novara_rpl_950.toml`` with
``--record`` at four jobs, and a run of ``signoff/novara_rpl.toml`` with
``--only slack,clocks,electrical,sdc,constrained,exceptions``. Neither run
had ended when this record was written, and neither is a sign-off. The
figures below come from their timing reports, which were complete for the
modes and corners listed.

Timing
------

Worst slack by sign-off's own extraction, in ps:

=======  ======  ======================  ======================
mode     corner  850 MHz configuration   950 MHz configuration
=======  ======  ======================  ======================
func     SS      setup +96.8, hold 38.6  setup +15.1, hold 38.6
func     TT      setup +217.2, hold 25.1 setup +159.2, hold 25.1
func     FF      setup +278.2, hold 15.9 setup +220.2, hold 15.9
shift    SS      setup +968.7, hold 38.6 (not yet reported)
shift    TT      setup +1,040.7,         (not yet reported)
                 hold 25.1
shift    FF      setup +1,079.6,         (not yet reported)
                 hold 15.9
=======  ======  ======================  ======================

The 850 MHz run passed ``slack`` (36 of 36) and ``electrical`` (13 of 13)
before it was stopped in its constraint audit, to leave the machine to the
continuous integration run. The worst setup path at 1.052 ns is the picker's,
as in the flow::

   0.0151 u_cancel_picker.thread[4]$_DFF_P_ -> u_cancel_picker.pick_index[22]$_SDFF_PP0_

Sign-off reads it 9.6 ps better than the flow's +5.5 ps, as it read
release 1.2 9.3 ps better. The worst hold at FF, 15.9 ps, lies inside the
list banks' free maps and the slot tracker's miss slots.

Checks of the 950 MHz run
-------------------------

These checks had ended when the record was written::

   PASS  rebuilt      2 of 2 items passed
   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed

The run of the bench on the RTL at 1.052 ns, made before the layout
(``--only lock,design,bench``), failed only ``resets``::

   fail run/test=resets: BENCH FAIL core cycle 6263: first clear cycle after a core reset is E + 30, outside E + 25 to E + 29

The interface specification gives E + 26 to E + 30 at 1.052 ns (Error
clears), so the locked testbench holds the grade to the 850 MHz window. The
item stands on the pending list.

While the run went on, a changed flow file made ``make views`` rebuild the
layout in the same folder. The rebuild repeated every stage's figures
(global route -29.3 ps, detailed route -34.5 ps, final +5.5 ps and hold
16.4 ps), its 234,022 placed components equal those of the DEF that the
run had read, and the LEF and both grades' SDCs written from it are
byte for byte the ones committed before. The run's checks that read the
GDS (drc, lvs) had taken it before the rebuild.

Other checks
------------

================================  ==========================================
check                             result
================================  ==========================================
``make view-check``               0 of 300 arcs optimistic by more than
                                  0.5 ps, at SS and FF
equivalence of the placed         equivalent (exit 0), the RTL with release
netlist                           1.2's change folded in
``make rtl-bad``                  25 of 25 broken copies behave as listed
``make check-util``               48.02%
``make check-slvt``               20.58%
``make check-skew``               SS passed (core 24.2 ps, ring 4.2 ps), FF
                                  failed (core 32.2 ps)
================================  ==========================================

Not run
-------

The release run from a clean checkout, the 850 MHz configuration's whole
run, IR drop in either bump phase at the 950 MHz grade's power, and the
project's scan, BIST and X-reset runs on the final netlist of this layout
were not made in this session.
