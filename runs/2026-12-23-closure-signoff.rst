Sign-off of the layout in the frozen outline
============================================

The layout of the refusal RTL (commit 0f34e8a) in the frozen outline went
through two runs of the ``signoff`` command with ``--record``, each over a
subset of the checks, since a whole run (about 95 minutes) did not fit
before the end of the session. A whole run with ``--release --record`` was
refused at once by the command (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``), so the record
has to be written by a run of its own before the release run.

Runs
----

======================  ==================================================  ==========================
run                     checks                                              verdict
======================  ==================================================  ==========================
``signoff_record``      lock, design, bench, coverage, mutants, size,       19 passed, electrical
                        equiv, structure, crossings, placement, grid,       failed
                        antenna, power, ir, lvs, corners, parasitics,
                        slack, electrical, rebuilt, goals, levels, -j 6
``signoff_record2``     lock, rebuilt, placement, size, grid, parasitics,   11 passed, electrical
                        electrical, slack, corners, power, ir, lvs, goals   failed, goals without the
                                                                            bench's figures
======================  ==================================================  ==========================

The first run judged the layout before the ECO kept the cells behind the
input ports in place. The second judged the final layout (ECO of commit
cf56e0b, 4,329 nets routed again, setup +37.8 ps and hold +16.6 ps in the
flow's own sessions). Its ``goals`` check found no bench figures because the
bench was not in that run; every goal passed in the first run.

Figures
-------

==============================  ========================================
figure                          final layout
==============================  ========================================
setup slack, func SS / TT / FF  +47.8 / +191.5 / +260.5 ps
setup slack, shift SS           +986.4 ps
hold slack, func and shift FF   +16.5 ps
hold slack, SS / TT             +38.4 / +25.3 ps
power at the virus workload     40.05 mW
static drop at virus power      VDD 1.71% (10.8 mV), VSS 1.41% (8.9 mV)
drop at 1.25 times (own check)  VDD 2.14% (13.5 mV), VSS 1.76% (11.1 mV)
mutants                         29 of 30 (all), 19 of 20 (control)
bench figures                   pick 4.00, reissue 2.00, one thread
                                2.00, miss to cancel 3, fill to
                                reissue 4
cells after synthesis           89,434
==============================  ========================================

Sign-off read setup 14 ps better than the flow's extracted sessions
(+34.2 ps) and hold 0.1 ps worse (+16.6 ps). The worst setup path at SS
runs from ``iq_wake_index`` into the matrix's wake registers. The two
surviving mutants are 27 and 107, which change no port (design review,
Mutants without a port effect).

Failure
-------

``electrical`` fails on one item in both runs::

   fail port_buffers: 7 ports meet logic with no buffer or pad between: iq_payload_data[106],
   iq_payload_data[112], iq_payload_data[166], iq_payload_data[185], iq_payload_data[240] and 2 more

The nets go from the pin straight to an AO32 and an OA gate of the list
manager already in the placed database, before the tree and the ECO. The
ECO now keeps the cells on input ports as they are, which did not change
the result, so the buffers are lost at or before placement. The fix is a
buffer at each input port after placement, and it needs a new placement;
the item is listed in ``signoff/pending``.

Not run
-------

``constrained``, ``exceptions``, ``sdc`` and ``clocks`` (the port audit,
about 60 minutes), ``drc``, ``routing``, ``gatesim``, ``rtl``, ``macros``,
``frozen`` and ``faults`` were not run on this layout. The project's own
checks on it: ``check-util`` 48.95% and ``check-slvt`` 19.05% passed,
``check-skew`` failed (62.2 ps at SS against about 30 ps), and
``x-reset`` passed on the RTL. ``scan-sim`` and ``bist-sim`` passed on the
final netlist::

   SCAN PASS: 16 chains, 792 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
