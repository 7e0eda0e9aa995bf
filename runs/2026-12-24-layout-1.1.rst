Layout of release 1.1
=====================

The RTL of release 1.1 was laid out in the frozen outline of 149.796 by
224.64 um, with 118 spare groups and the reissue lanes fenced beside their
pins. Each run below went from the placement through the tree, routing and
the ECO stage with the flow of its commit, at 6 or 8 threads, in 4 to 6
minutes. Slack figures are the flow's own reports on extracted parasitics,
skew figures those of ``make check-skew`` (extracted, without derates and
uncertainty, over every register and SRAM clock pin).

SRAM clock pins
---------------

Release 1.0.1 took the SRAM clock pins off the clock net before the tree and
hung each SRAM on the register tree afterwards, one to three levels above a
leaf. On a placement of the RTL with the matrix and list changes the taps
came out 1.5 to 11.5 ps from the registers' mean after the tree, all fed by
the largest buffer. With the pins left on the net, the tree builder
balanced them as ordinary sinks::

    SRAM taps     core_clk: 10276 sinks (12 SRAM), latency 318.5 to 351.2 ps, skew 32.7 ps
    on the tree   core_clk: 10276 sinks (12 SRAM), latency 348.4 to 364.4 ps, skew 16.0 ps

(both after the tree, parasitics from placement). Setup at the tree stage
moved from 47.5 to 45.3 ps and hold at FF stayed at 15.0 ps. The taps were
removed from the flow (commit 360ea3d). Routed to the end, that layout read
26.9 ps at SS and 22.9 ps at FF.

Skew on the final RTL
---------------------

The final RTL in the frozen outline met timing but not the skew aim::

    core_clk: registers 335.3 to 368.0 ps, mean 344.7 ps
    core_clk: SRAM clock pins 338.9 to 345.1 ps
    FAIL core_clk skew 32.6 ps, target 30 ps

The latest sinks were one leaf of 13 wake registers behind the clock gate of
``g_wake[3]`` at 368.0 ps, 6 ps after the next leaf. The gated branches
averaged 346.6 ps and the ungated ones 340.6 ps. A tree built to a bound of
20 ps in place of 30 ps came out the same (12.2 ps by the builder, which
expects routing to add 28 ps). The router's tree repair after detailed
routing, bounded at 25 ps, rerouted and extracted the tree in two rounds and
brought the skew within the aim (commit bc44385).

==========================  ===========  ===========  ==============
figure                      taps (1.0.1  on the tree  tree repaired
                            flow)                     after routing
==========================  ===========  ===========  ==============
skew at SS, all sinks       51.3 ps      32.6 ps      26.8 ps
registers at SS             334.8-370.3  335.3-368.0  338.3-363.4 ps
SRAM clock pins at SS       318.9-364.4  338.9-345.1  347.0-365.1 ps
skew at FF, all sinks       29.1 ps      22.8 ps      23.5 ps
setup at SS, func           +50.1 ps     +47.1 ps     +40.7 ps
hold at FF, func            +15.5 ps     +13.9 ps     +13.6 ps
==========================  ===========  ===========  ==============

The first column is the signed-off layout of release 1.0.1 (sign-off's
slack). The tree repair cost 6 ps of setup at SS, and detailed routing left
3.2 ps of hold at FF, which the ECO stage mended.

Final layout
------------

The layout of commit cb0b932, built by ``make synth place cts route``. The
setup and hold figures of release 1.0.1 are sign-off's, those of release 1.1
the flow's:

========================  ==============  ==============
figure                    release 1.0.1   release 1.1
========================  ==============  ==============
worst setup at placement  (not kept)      +64.8 ps
global route overflow     1,363 tracks    323 tracks on 316 edges
detailed route            0 violations    0 violations
setup at SS, func         +50.1 ps        +40.7 ps
hold at FF, func          +15.5 ps        +13.6 ps
standard cells, routed    14,636.4 um2    13,807.5 um2
hold cells                9,727           9,536
tree cells                873             679
========================  ==============  ==============

Not checked by these runs: sign-off's own timing, IR drop in either bump
phase, DRC and LVS, power, scan and BIST on the final netlist. These belong
to the whole sign-off run of this layout.
