Novara-RPL integration notes
============================

Novara-RPL is hardened once and placed in each core beside the issue queue.
Its west edge faces the issue queue, its south edge the data cache and its
north edge the register ring. The outline is a rectangle with the west edge
1.5 times the north edge, about 117 by 176 um on the current estimate, and is
fixed at RTL freeze. Signals inside the block use M1 to M7, and M8 and M9
carry only its power straps. The chip routes no signal over the block.

Behaviour at the ports is defined by the Novara-RPL interface specification.
These notes give what the chip and the neighbouring units must provide for
that behaviour and for the block's sign-off to hold.

Bumps
-----

The block's IR drop is signed off with the supply bumps in one fixed phase.
The bumps lie on a 50 um array centred on the block's die and alternate VDD
and VSS in a checkerboard, with a VDD bump at the centre. Each bump is a
20 um square pad that contacts the M9 straps of its rail.

All copies of the core must see the same phase. The core tile pitch must
therefore be a multiple of 100 um in both directions. One step of 50 um along
either axis puts a bump of the other rail where the block expects one of its
own rail. A pitch of 1,050 um, for example, moves the next core by 21 bumps
and swaps the rails over it. An array that is merely offset also breaks the
sign-off. At an offset of (25, 35) um only three bumps of one rail land on the
block, and the drop above M7 rises from about 1.0% to 1.7% of the supply.

The other phase, with a VSS bump at the centre, was solved on the routed
layout of the revised SRAM clock feed with the same power and the same check
(``make ir-phase``). It also meets 3% at 1.25 times virus power, because the
drop mostly swaps rails with the phase.

.. list-table:: Worst instance drop, percent of 0.63 V
   :header-rows: 1
   :widths: 34 22 22 22

   * - bump at the centre
     - rail
     - virus power
     - 1.25 times
   * - VDD (signed off)
     - VDD
     - 1.75
     - 2.18
   * - VDD (signed off)
     - VSS
     - 1.36
     - 1.70
   * - VSS
     - VDD
     - 1.40
     - 1.75
   * - VSS
     - VSS
     - 1.69
     - 2.11

A pitch that is an odd multiple of 50 um would therefore hold the IR limit.
The rule of 100 um stands until the sign-off configuration covers both
phases, because only the VDD phase is signed off and the result must be
repeated on the final layout.

Sign-off treats each bump as an ideal source. The drop in the bumps and the
package adds to the block's drop and is not part of its budget.

Issue queue
-----------

The issue queue must keep the obligations listed in the interface
specification, section Obligations of the issue queue. The table gives what
happens when one is broken.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - obligation
     - when broken
   * - issue a load on port *k* only in the cycle after ``iq_load_grant[k]``
     - recorded in the ERROR register (bit 4). The load gets no slot, and
       its wake is handled as that of a non-load.
   * - stop issuing a cancelled entry, and leave it out of the wake vectors
       until it is allocated again
     - not detected. A wake that reaches a picked row gives the cleared row
       a stale slot.
   * - transfer each payload two cycles after its pick, on the pick's lane
     - recorded in the ERROR register (bit 1)
   * - hold ``iq_entry_thread`` steady while the entry is allocated
     - not detected. The entry can be picked for the wrong thread.
   * - keep at least two entries per thread free for reissue
     - ``iq_reissue_ready`` can wait on a pick, and the thread can deadlock.
   * - count a reissued micro-op's sources ready only once their producers
       have written their results
     - not detected. A wake lost while the entry was parked lets the
       micro-op issue on a stale operand.

The reissue reserve of two entries per thread is what lets a chain of
cancelled micro-ops drain. The unit picks producers before their consumers
and never reissues a micro-op ahead of an older one of the same list pair
(one fill ID, or always-ready). The producer of a chain therefore reaches
the reserve first. Under a long backlog saturated wake ages can tie, and a
consumer can then be parked ahead of its producer (interface specification,
section Pick).

One case is not closed. A consumer whose other producer never woke it can
be reissued from an earlier fill while that producer is still parked. Two
such consumers fill the reserve, and the producer cannot enter. No rule of
the unit orders them, because order between list pairs is free. Closing it
would take a port through which the issue queue hands a reissued micro-op
back to the unit. The case is R2-2 of the Novara-RPL design review.

Data cache
----------

The data cache must report a hit or miss for each granted load exactly four
cycles after its issue and return a fill at least one cycle after the
response that named it. Up to two fills return a cycle, with different IDs,
and a fill ID may be used for a new miss from the cycle in which its fill
returns. A missing or extra response, and a fill of an ID that is not
outstanding, are recorded in the ERROR register (bits 0 and 2).

Port budgets
------------

Each budget is the part of the cycle taken outside the block. It is counted
from the mean arrival of the clock at the block's registers. The neighbour's
registers must therefore be clocked at that mean arrival, which follows the
clock at ``clk`` by the block's insertion. Minimum delays are 0. Each input
is assumed to be driven by ``BUFx4_ASAP7_75t_R``, and each output drives
5 fF. The last column is what remains of the period inside the block.

.. list-table:: Mode ``func``
   :header-rows: 1
   :widths: 9 43 7 13 14 14

   * - edge
     - ports
     - dir
     - clock
     - budget
     - in the block
   * - west
     - ``iq_wake_valid``, ``iq_wake_index``, ``iq_wake_load``,
       ``iq_wake_vector``
     - in
     - ``core_clk``
     - 470 ps
     - 706 ps
   * - west
     - ``iq_payload_valid``, ``iq_payload_index``, ``iq_payload_data``
     - in
     - ``core_clk``
     - 530 ps
     - 646 ps
   * - west
     - ``iq_entry_thread``, ``iq_reissue_ready``
     - in
     - ``core_clk``
     - 530 ps
     - 646 ps
   * - west
     - ``iq_cancel_vector``
     - out
     - ``core_clk``
     - 530 ps
     - 646 ps
   * - west
     - ``iq_reissue_valid``, ``iq_reissue_thread``, ``iq_reissue_payload``
     - out
     - ``core_clk``
     - 590 ps
     - 586 ps
   * - west
     - ``iq_load_grant``, ``iq_pick_valid``, ``iq_pick_index``
     - out
     - ``core_clk``
     - 590 ps
     - 586 ps
   * - south
     - ``dc_resp_valid``, ``dc_resp_hit``, ``dc_resp_fill_id``,
       ``dc_fill_valid``, ``dc_fill_id``
     - in
     - ``core_clk``
     - 640 ps
     - 536 ps
   * - north
     - ``ring_in_valid``, ``ring_in_flit``
     - in
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
   * - north
     - ``ring_out_valid``, ``ring_out_flit``
     - out
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
   * - north
     - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``core_clk``
     - 588 ps
     - 588 ps
   * - north
     - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns

In mode ``shift`` all ports get half the shift period, 5.0 ns.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 36 25 25

   * - port
     - pin position
     - ``func``
     - ``shift``
   * - ``clk``
     - middle of the west edge
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - west end of the north edge
     - 4.0 ns (250 MHz)
     - 10 ns (100 MHz)

The two clocks are asynchronous to each other. The block's clock insertion
is about 450 ps at SS (estimate). It is measured at sign-off and given with
the timing views.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node. Both are
active low, asynchronous at the pin and placed at the west end of the north
edge. Each must be held low for at least four rising edges of its clock,
and either may be applied while the other domain runs. While the core domain
is in reset the unit grants no load, reports no cancel, picks nothing and
offers nothing, and it ignores its ``iq_`` and ``dc_`` inputs. A core reset
loses the parked micro-ops, and the issue queue and the data cache must be
reset with the unit. At power-up both resets must be asserted, and the ring
reset must have covered four ``ring_clk`` edges before ``rst_n`` is released,
or the ring's power-up state can start one BIST run. The cycle-level rules
are in the interface specification, section Clocks and resets.

Register ring and scan
----------------------

The ring node answers requests whose node field equals the top's parameter
``NODE_ID`` (default 5). The parameter is fixed when the block is hardened,
and all copies of the layout answer to the same node. A ring must therefore
pass at most one replay unit, or the block must be hardened once for each
node ID that is needed.

There are 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``. The scan flops
have only an inverted output, and the data invert at each flop along a
chain. ``scan_en`` must be held at 0 in normal operation. Chain lengths are
recorded at stitching and delivered with the netlist.

Hand-off views
--------------

The following views will be built by the Makefile from the signed-off
database and delivered:

- GDS of the block, merged with the macro layouts
- LEF abstract
- Liberty timing model for each sign-off corner (SS for setup, FF for hold)
- Verilog netlist with the scan chains stitched
- SPEF for each sign-off corner
- SDC for ``func`` and ``shift``
- IR drop map of the power virus run
