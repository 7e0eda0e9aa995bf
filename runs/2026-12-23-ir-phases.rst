IR drop in both bump phases
===========================

All figures come from the routed layout of the revised SRAM clock feed, the
one judged by the whole sign-off in the record Sign-off of the revised SRAM
clock feed (``novara_rpl.def``, sha256 9914beba). The final layout will be
rebuilt from changed RTL, and ``make ir-maps``, ``make ir-phase`` and
``make picture-units`` must be repeated on it.

Phases
------

The signed phase, VDD at the centre, was read from that whole run's IR
solution. For the other phase ``flow/bumps.py --centre VSS`` wrote the feed
points into the build folder (8 VDD bumps with 110 points, 7 VSS bumps with
105 points, against 7 and 8 in the signed phase), and
``signoff/novara_rpl_vss_centre.toml`` ran the sign-off command's ir check
with them::

   signoff run signoff/novara_rpl_vss_centre.toml --only ir --out build/signoff_ir_vss_centre -j 2
   PASS  ir           2 of 2 items passed, 892 s
         note: static, with ideal supplies: VDD at the 110 points of power.sources; VSS at the 105 points of power.sources

The run made its own power run, and its per-instance power equals the whole
run's. The project check on both solutions::

   PASS VDD: 11.01 mV at virus power, 13.76 mV (2.18%) at 1.25 times, ... at u_payload_t1_odd_hi.u_macro (121.3660, 10.8000) um
   PASS VSS: 8.58 mV at virus power, 10.72 mV (1.70%) at 1.25 times, ... at u_payload_t0_even_hi.u_macro (81.7140, 217.7760) um
   PASS VDD: 8.80 mV at virus power, 11.00 mV (1.75%) at 1.25 times, ... at u_payload_t0_even_hi.u_macro (81.7140, 218.1600) um
   PASS VSS: 10.65 mV at virus power, 13.32 mV (2.11%) at 1.25 times, ... at u_payload_t1_odd_hi.u_macro (121.3660, 10.4160) um

======  ====  ===================  ===================
centre  rail  virus power          1.25 times
======  ====  ===================  ===================
VDD     VDD   11.01 mV (1.75%)     13.76 mV (2.18%)
VDD     VSS   8.58 mV (1.36%)      10.72 mV (1.70%)
VSS     VDD   8.80 mV (1.40%)      11.00 mV (1.75%)
VSS     VSS   10.65 mV (1.69%)     13.32 mV (2.11%)
======  ====  ===================  ===================

Both phases meet 3% at 1.25 times virus power. The worst pins are macro
supply pins at the east ends of the SRAM rows, and swapping the phase moves
the worse drop from VDD to VSS with little change in size. The tile-pitch
rule of the integration notes (section Bumps) is kept at 100 um, because
only the VDD phase is in the signed configuration. The notes now state that
an odd multiple of 50 um would hold the IR limit.

Pictures
--------

``doc/images/ir_virus_vdd.png`` and ``ir_virus_vss.png`` show the signed
phase, and ``make ir-phase`` draws the other phase into ``build/ir_phase``.
``doc/images/floorplan_units.png`` shows the units of the same layout.

Not checked
-----------

The phase run at two jobs peaked at about 14 GB in use on the machine,
above the 12 GB that was planned for it, while the power session (4.9 GB)
and the simulator's compile (two processes of 2.2 to 2.6 GB) ran together.
``make ir-phase`` therefore runs at one job, which was not timed. The
offset array of the integration notes was not run again. The unit colours
of the floorplan picture are approximate for the unnamed logic.
