Release run of release 1.2's configuration
==========================================

Release 1.2 of Novara-RPL is commit fec3a31: release 1.1's routed database
with the metal-only change of ERROR and ID (design plan, Release 1.2
change). Its configuration was run with ``make signoff SIGNOFF_BASE=0
SIGNOFF_FLAGS=--release`` in a clean checkout of that commit under
``/work``, with an empty build folder, on 2026-12-25:

====================================  ===============  ===========================
step                                  time (UTC)       duration
====================================  ===============  ===========================
synthesis, layout, GDS, views of      01:32 to 01:45   13 minutes, at commit
release 1.1, the change, its views                     6b32582, whose inputs equal
                                                       fec3a31's
``signoff run ... --release -j 4``    02:23 to 04:08   6,310 s (1 h 45 min)
the project's own checks and the      04:08 to 04:44   36 minutes, most of it the
other bump phase                                       other phase's power run
====================================  ===============  ===========================

The build was made in the checkout before its last pull, from 6b32582 to
fec3a31, which changed ``runs/signoff.csv`` and the pending list alone, so
make rebuilt nothing after it. Release 1.1's configuration was not run on
this commit (see Not run).

Verdict
-------

The sign-off command's last lines::

   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       20 of 21 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
   SIGNOFF FAIL novara_rpl_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Release 1.2 is not signed off. Every check of the design passed: lock,
rebuilt, frozen, equivalence against the synthesized changed RTL, rtl,
crossings, timing at every corner and mode, IR drop, DRC, LVS, bench,
coverage, mutants, netlist simulation and the goals. The one failed item is
``record``: the configuration's figures had been recorded by runs of its
check groups, and none of them ran ``goals`` with the layout, so the die's
aspect ratio was never written to ``runs/signoff.csv``. Its other 20
figures lay within 2%. Commit c079b40 adds the figure (1.49964, from
``--only placement,goals --record``), so the configuration's next release
run can pass ``record``.

The project's own checks on the changed layout::

   FAIL ring_clk skew 94.3 ps, target 30 ps
   PASS clock tree at FF
   FAIL check-skew
   PASS SLVT 17.74% of cells, at most 28%
   PASS utilization 48.89%, 47 to 49% allowed
   SCAN PASS: 16 chains, 781 shift cycles
   BIST PASS: twelve macros tested in 2673 core cycles
   X_RESET PASS: 215 core and 59 ring cycles checked, signature 40000a02
   PASS VDD: 11.49 mV at virus power, 14.37 mV (2.28%) at 1.25 times, limit 18.9 mV (3%)
   PASS VSS: 8.36 mV at virus power, 10.44 mV (1.66%) at 1.25 times, limit 18.9 mV (3%)
   PASS VDD: 8.99 mV at virus power, 11.24 mV (1.78%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)
   PASS VSS: 9.95 mV at virus power, 12.44 mV (1.97%) at 1.25 times, limit 18.9 mV (3%)   (VSS at the centre)

``make`` exited with status 2, since the sign-off command and
``check-skew`` had failed; every other check ran to its end.

The ring clock's spread stands on the pending list with the hookups that
were tried (``runs/2026-12-25-eco-1.2.rst``).

Figures
-------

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
power, virus workload              38.97 mW             38.98 mW
mutants                            93.3%, 95%           96.7%, 100%
cells added, removed, resized,     (none)               0, 0, 0, 0
moved
nets rerouted                      (none)               116
placed instances                   103,519              103,519
spare cells left                   1,062                997
=================================  ===================  =====================

The spare cells used, with their functions and places, are listed in the
design plan (Release 1.2 change, Spare cells), and the cells left in
``views/novara_rpl_spares.txt``.

Checksums
---------

The clean checkout gave release 1.1's DEF and the working build's changed
DEF, netlist, SPEF and views byte for byte::

   5007adb510eb234b148ebae550b6cfb84ef0de020bcd868c05c4d2853ab337ca  build/route/novara_rpl.def (release 1.1)
   5d4d7e152034c7af6232fed0b3d98a3b4b471329630d87b11f823b9f3658e339  build/eco/route/novara_rpl.def
   066b99ab19e847e7172b2cdee300d8652edbad569aca97d1adf8e4842dba262c  novara_rpl.gds
   fe06efe7961dc63e1ee459b66c3d9b3393ef98d26b172747bbe2564b76125fa8  novara_rpl.v
   185427b8808f1dd73de9352620b8d492c6dfd9bc57193d35e2f997bea25cf472  novara_rpl_SS.spef
   27d8905317cb6ffbebc7b75dc1d8ebac0499acc3f46ce6e499cf8073ea3a219c  novara_rpl_TT.spef
   26a6bd19bc6061063b1545d96bfb455fa820b4c6a8caa5a6433c5fd2ed61c2c4  novara_rpl_FF.spef

``rebuilt`` found the committed LEF, Liberty, SDC and spare list equal to
the built ones (7 of 7).

Not run
-------

- Release 1.1's configuration on this commit, which ``make signoff``
  without ``SIGNOFF_BASE=0`` runs first. It reads release 1.1's database,
  views and RTL, all unchanged, and its release run at 52fd282 ended with
  only its own 30,000 um2 goal failed.
- A release run of the configuration after c079b40.
