Sign-off of the release layout
==============================

The layout of the frozen RTL (commit 0f34e8a) that the flow of commit
bd89029 builds went through one whole run of the ``signoff`` command with
``--record`` at four jobs, started on commit ff60989 and recorded in
commit 09cef2a. It ended in
SIGNOFF PASS after 93 minutes 46 seconds::

   SIGNOFF PASS novara_rpl: 29 passed; not applicable: frozen, antenna, levels, faults, record

For about four minutes near its start a second, partial sign-off run was
started by mistake on the same layout and was then stopped, so the record
run did not have the machine to itself throughout. Its figures do not depend
on the load, and the release run below repeats them alone.

Figures
-------

=================================  ==================================================
figure                             record run
=================================  ==================================================
setup slack, func SS / TT / FF     +50.1 / +189.3 / +259.6 ps
setup slack, shift SS / TT / FF    +988.1 / +1053.5 / +1088.6 ps
hold slack, SS / TT / FF           +36.2 / +24.4 / +15.5 ps (both modes)
worst setup path at SS             ``u_matrix.g_group[7].age_q[47]`` to
                                   ``u_cancel_picker.pick_index[22]``
worst hold path at FF              ``age_q[44]`` to ``age_q[45]`` of matrix group 0,
                                   a scan link
clock arrival, core_clk            339.2 / 238.0 / 181.2 ps (SS / TT / FF), port
                                   skew 18.1 ps
power at the virus workload        40.08 mW at SS, 22.86 mW of it the SRAMs, 3.45 mW
                                   the clock trees
static drop at virus power         VDD 1.71% (10.8 mV), VSS 1.41% (8.9 mV)
drop at 1.25 times (check-ir)      VDD 2.14% (13.5 mV), VSS 1.76% (11.1 mV)
cells                              89,434 after synthesis, 111,815 standard cells in
                                   the final layout, 10,510 registers
wire                               1.251 m, 1,563,595 vias, no router violation
DRC                                0 violations (74 of 368 windows), 84,281 markers
                                   of rules that stock blocks break, not judged
mutants                            29 of 30 (all), 19 of 20 (control); survivors 27
                                   and 107
coverage                           100% of lines and branches
=================================  ==================================================

Compared with the record of the layout before it (commit cf56e0b), setup at
SS moved from +47.8 to +50.1 ps, hold at FF from +16.5 to +15.5 ps, power
from 40.05 to 40.08 mW, and wire from 1.155 to 1.251 m. The timed endpoints
rose from 44,238, recorded at the first freeze, to 44,586 with the refusal
RTL.

Release run
-----------

A first release run, ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit 09cef2a, rebuilt synthesis, layout and views with the
same DEF (sha256 3aa847ec), netlist, SPEF and hand-off views as the working
build, and was stopped after its first checks, since its 95 minutes no
longer fit that day's working time. The release run was then made in a
clean checkout of commit f2ad02e, which changes only documents and
pictures: it ended in SIGNOFF PASS with the same figures, and its record is
``runs/2026-12-24-release.rst``.

Own checks on the same layout, run separately: ``make ir-phase`` (VSS bump
at the centre) passed with VDD 1.81% and VSS 2.16% at 1.25 times virus
power (1.45% and 1.73% at virus power), ``make view-check`` found 0 of 300
checks optimistic by more than 0.5 ps, and ``make sram-slack`` gave 83.1 ps
on the SRAM read path at SS.

View and output checksums of the layout (``make release-hashes``), equal in
the working build and in the clean checkout, except the GDS, whose bytes
differ only in the creation dates of the library and its structures::

   641e049ce97ccb7cb6d881f88bf30e4edf057011ce3e1c5bd7380319800a2b1b  novara_rpl.v
   dedacd8c038364aa2ade2cdeb87f7152a787c26895be418592d5e02e74320f8d  novara_rpl_SS.spef
   a1e35cdfc18701937215d5b530bd40f9794b8b896b7b8affb2588a70440ed125  novara_rpl_TT.spef
   ccd29b505128a0414e25447b11a96d70a3fda3a2f4ebf1bbb75ebd72cf63ed6f  novara_rpl_FF.spef

The committed LEF, Liberty and SDC views passed sign-off's ``rebuilt``
check in the record run.
