Release layout: port buffers and the SRAM clock feeds
=====================================================

Two faults of the layout of commit cf56e0b were fixed in the flow, with the
RTL frozen at commit 0f34e8a and the outline unchanged. Each rebuild from
the placement onwards took about four minutes at eight threads.

Port buffers
------------

Sign-off's electrical check failed on seven ``iq_payload_data`` inputs that
drove AO32 gates of the list manager with no buffer between. The placement
stage inserts a buffer behind every input port, but the setup repair ahead of
legalization removes buffers on its paths (``Removed 2264 buffers``) and took
eight of them out. The flow now puts a buffer back behind each input port
that meets logic other than a buffer, an inverter or a register, after that
repair, after the repair of the clock tree stage and in the ECO, and the
placement check fails on such a port. Run on the placed database of the old
layout, the check failed as it should::

   input port iq_payload_data[106] drives logic with no buffer between
   ...
   FAIL 8 input ports without a port buffer

On the new layout (commit 04188ba) eight buffers were added at placement and
none later, and ``signoff run --only slack,electrical`` passed every
electrical item, setup +51.2 ps and hold +15.7 ps.

SRAM clock feeds
----------------

The skew check at SS then read 81.2 ps, the registers spreading from 334.5
to 406.5 ps. The late registers sat under one trunk buffer (a BUFx3) above
the cancel picker and the list manager, whose net carried 19 fF with a
106 ps slew. Each SRAM's clock buffer stands beside the SRAM and is fed from
a trunk net one to three levels above the nearest leaf, so the wire to a far
SRAM (up to 79 um) loaded that trunk net and delayed every register below
it. Two runs showed that the repairs were not the cause. Building the tree
with ``-may_skew 0`` gave the same tree, and keeping every tree cell fixed
through the repair after the tree left the registers at 334.9 to 393.0 ps.

The flow now sizes each trunk buffer that a feed taps so that its output
arrives within a few picoseconds of its time before the feeds (the BUFx3
became a BUFx12f), and chooses each feed's level and buffer size together,
nearest the mean of the flops with a slew of at most 60 ps at the SRAM pin
(commit bd89029).

==============================  ==================  ==================  ==================
figure (flow, extracted)        cf56e0b             04188ba             bd89029
==============================  ==================  ==================  ==================
input ports without buffer      7 (sign-off)        0                   0
setup at SS, after the ECO      +37.8 ps            +38.8 ps            +36.7 ps
hold at FF, after the ECO       +16.6 ps            +16.5 ps            +15.6 ps
registers at SS (check-skew)    344.7 to 402.5 ps   334.5 to 406.5 ps   334.8 to 370.3 ps
sinks at SS, SRAMs included     62.2 ps             81.2 ps             51.3 ps
sinks at FF                     not recorded        not recorded        29.1 ps (passes)
SLVT share (check-slvt)         19.05%              not run             20.01%
==============================  ==================  ==================  ==================

The skew aim of about 30 ps is still missed at SS. The registers now spread
over 35.5 ps, and the SRAM clock pins (318.9 to 364.4 ps) widen it to
51.3 ps, since the feed levels lie about 40 ps apart and the buffer sizes
that would close the gap break the 60 ps slew at the pin.

Rebuild from a clean checkout
-----------------------------

A clean clone of commit 04188ba built synthesis to GDS in 5 minutes 6
seconds with the same netlist and DEF as the working build (SHA-256 of the
DEF ``801f050f...``). A clean clone of commit bd89029 gave the same DEF
(``3aa847ec...``), netlist, SPEF at every corner and hand-off views. The GDS
files differ in 1,248 bytes, all in the creation and modification dates of
the library and its structures.

One rebuild went wrong and was discarded. Three make targets that depend on
the routed layout started together after a change to the backend makefile,
each rebuilt the tree stage into the same folder, and the route that came
out had a different DEF (in the flow, setup at SS +38.8 ps and hold at FF
+16.5 ps, against +36.7 and +15.6 ps). A
single make from the tree stage then gave DEF ``3aa847ec`` again.

Checks on the final layout
--------------------------

==============  =====================================================
check           result
==============  =====================================================
check-util      PASS utilization 48.95%, 47 to 49% allowed
check-slvt      PASS SLVT 20.01% of cells, at most 28%
check-skew      FAIL core_clk skew 51.3 ps at SS, target 30 ps; FF
                passes (29.1 ps)
scan-sim        SCAN PASS: 16 chains, 792 shift cycles
bist-sim        BIST PASS: twelve macros tested in 2673 core cycles
x-reset         X_RESET PASS: 215 core and 59 ring cycles checked
==============  =====================================================
