Sign-off of the revised SRAM clock feed
=======================================

The whole sign-off ran on a copy of the final layout of the clock tree and
routing records (SRAM clock feeds chosen by arrival), with
``signoff run signoff/novara_rpl.toml -D layout=... -D netlist=... -j 4``.
It took 95 minutes, of which the port audit of the constraints took about 60.
A first attempt at 8 jobs was stopped when the free memory fell under 3 GB,
and at 4 jobs the free memory never fell under 12 GB.

Verdict
-------

::

   SIGNOFF FAIL novara_rpl (not signed off): 27 passed; failed: routing, record

Both failures are bookkeeping. Every check of the layout and the timing
passed.

* ``routing`` passed all six of its own items and failed only on the pending
  list, whose row for routing (a router check ended for memory on the run
  before) now covers nothing and must be removed.
* ``record`` found setup slack at 50.3 ps against 25.6 ps in runs/signoff.csv,
  which was written on the layout of the earlier SRAM clock feed. The
  difference is outside the 2% that the check allows, so the figures must be
  recorded again.

Figures
-------

=================================  ================  ================
figure                             this layout       earlier feed
=================================  ================  ================
setup slack, func SS               50.3 ps           25.6 ps
setup slack, shift SS              972.1 ps          976.0 ps
hold slack, func and shift FF      11.5 ps           11.4 ps
clock skew                         31.2 ps           32.8 ps
port skew                          18.5 ps           19.6 ps
mean clock arrival, SS             358.9 ps          358.8 ps
clock slew                         29.5 ps           30.9 ps
power at the virus workload        38.94 mW          38.86 mW
static drop                        1.75% (11.0 mV)   1.75% (11.0 mV)
DRC markers beyond the stock ones  0                 0
placed cells                       107,111           106,406
utilization                        52.9%             52.8%
=================================  ================  ================

Sign-off read setup 16 ps better than the flow's own extracted sessions
(34.3 ps) and hold within 1 ps (10.7 ps).

The project's own checks on the same layout: ``check-ir`` passed (2.18% on
VDD and 1.70% on VSS at 1.25 times the virus power, against 3%),
``check-skew`` passed (29.7 ps at SS), and ``check-slvt`` (20.5%),
``check-util`` (48.3%), ``scan-sim``, ``bist-sim`` and ``x-reset`` passed.

Afterwards
----------

The stale routing row was removed from the pending list. A slack-only run
with ``--record`` on the same layout passed slack 36 of 36 and renewed the
setup and hold figures in runs/signoff.csv (50.3 and 11.5 ps); the other
recorded figures were already within the check's 2%. No whole run has been
made on these files since.
