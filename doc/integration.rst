Novara-RPL integration notes
============================

Novara-RPL is hardened once and placed in each core beside the issue queue.
Its west edge faces the issue queue, its south edge the data cache and its
north edge the register ring. The outline is 152.658 by 228.96 um, with
the west edge 1.5 times the north edge, and is the one fixed at the RTL
freeze. One layout serves both speed grades. Signals
inside the block use M1 to M7, and M8 and M9 carry only its power straps.
The chip routes no signal over the block.

Behaviour at the ports is defined by the Novara-RPL interface specification.
These notes give what the chip and the neighbouring units must provide for
that behaviour and for the block's sign-off to hold.

The outline, pins, bumps, clock trees, power and IR drop are those of
release 1.4 (8b6b4ba), from its layout and the release runs of both grades
in its ``make signoff`` run (run record Sign-off of release 1.4); the SRAM
paths (``make sram-slack``, ``make grade-paths``) and the check of the
Liberty model (``make view-check``) come from the same layout (run record
Release 1.4). The port budgets come from the layout of releases 1.3.1 and
1.3.2 (commits 1fc286c and 20ea510) and have not been renewed on release
1.4's layout. Each figure is renewed by
the make target or report named with it. Earlier releases keep their own
notes at their commits.

Pins
----

Signal pins are on three edges and none on the east edge. Every pin is a
rectangle at the die edge, on M4 or M6 at the west edge and on M5 or M7 at
the north and south edges. ``make pin-table`` lists every port with its
edge, layer, bit count and span along the edge from the routed DEF.

.. list-table:: Pins
   :header-rows: 1
   :widths: 10 48 12 30

   * - edge
     - ports
     - layers
     - span from the south or west corner
   * - west
     - ``iq_payload_data``, ``iq_reissue_payload``
     - M4, M6
     - 0.6 to 228.4 um
   * - west
     - ``iq_wake_vector``, ``iq_entry_thread``, ``iq_cancel_vector``,
       ``iq_payload_valid``, ``iq_payload_index``, ``iq_reissue_valid``,
       ``iq_reissue_thread``, ``iq_reissue_ready``, ``iq_reissue_retry``
     - M4, M6
     - 39.8 to 189.4 um
   * - west
     - ``clk``, ``iq_wake_valid``, ``iq_wake_index``, ``iq_wake_load``,
       ``iq_load_grant``, ``iq_pick_valid``, ``iq_pick_index``
     - M4, M6
     - 108.3 to 120.9 um (``clk`` at 114.54 um, M4)
   * - north
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - M5
     - 1.0 to 1.8 um
   * - north
     - ``ring_in_valid``, ``ring_in_flit``, ``ring_out_valid``,
       ``ring_out_flit``
     - M5, M7
     - 2.3 to 37.2 um
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7
     - 37.5 to 49.7 um
   * - south
     - ``dc_resp_valid``, ``dc_resp_hit``, ``dc_resp_fill_id``,
       ``dc_fill_valid``, ``dc_fill_id``
     - M5, M7
     - 1.6 to 48.4 um

``iq_reissue_retry[1:0]`` sits on M6 beside ``iq_reissue_ready``. The supply pins are ``VDD`` and ``VSS``, with their
straps on M9 (1.4 um wide, 10 um apart) as the contacts for the bumps
(section Power and bumps).

Port budgets
------------

Each budget is the part of the cycle taken outside the block. It is counted
from the mean arrival of the clock at the block's registers. The neighbour's
registers must therefore be clocked at that mean arrival, which follows the
clock at ``clk`` by the block's insertion. Minimum delays are 0, so the
block meets hold even when an input changes at that mean arrival itself. A
neighbour whose launching registers hang on the core's tree no earlier than
15 ps before the mean arrival, with at least 25 ps of clock-to-output delay
at FF, holds its data 10 ps longer, which the block does not count on. Each input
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
     - ``iq_entry_thread``, ``iq_reissue_ready``, ``iq_reissue_retry``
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
     - ``scan_in[14:0]``, ``scan_out[14:0]``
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

In mode ``shift`` every timed port gets half the shift period, 5.0 ns.
``scan_en`` is static in each mode, 0 in ``func`` and 1 in ``shift``, and is
not timed in either. It must be changed only while both clocks are stopped.
The budgets
assume the clock uncertainty of the block's sign-off (35 ps for setup, 8 ps
for hold), which the top must not exceed at the block's ports. The resets
and the crossings are bounded to one core period (1.176 ns, or 1.052 ns in
the 950 MHz grade) without a hold check. The two crossings of the status handshake
(``status_ack`` to the core's synchronizer and ``status_request`` to the ring
node's) are bounded to 195 ps each in both grades, because the read-back
rule of ERROR rests on the loop through both fitting in 0.472 ns (interface
specification, Error clears).

The 950 MHz grade keeps each budget's share of the period, which gives 421
ps for the wake inputs, 475 ps for the payloads in and the cancel vector out,
529 ps for the reissue outputs and the other ``iq_`` outputs, 574 ps for the
data cache and 526 ps for the scan ports of chains 0 to 14 in ``func``
(Novara-RPL interface specification, Speed grades). Both grades are the same
layout. The top times a block of the 850 MHz grade with
``views/novara_rpl_func.sdc`` and ``views/novara_rpl_shift.sdc``, and a
block of the 950 MHz grade with ``views/novara_rpl_func_950.sdc`` and
``views/novara_rpl_shift_950.sdc``. The LEF, Liberty, netlist, SPEF and GDS
serve both.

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
     - 1.176 ns (850 MHz) or 1.052 ns (950 MHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - west end of the north edge
     - 4.0 ns (250 MHz)
     - 10 ns (100 MHz)

The two clocks are asynchronous to each other. Each has its own tree inside
the block, rooted at its pin. The insertion delay is the arrival at the
registers, from the clock pin, on the extracted layout without derates.

.. list-table:: Insertion delay and skew
   :header-rows: 1
   :widths: 16 10 30 16 16

   * - clock
     - corner
     - registers and SRAMs
     - mean of the registers
     - skew
   * - ``core_clk``
     - SS
     - 357.6 to 375.6 ps
     - 366.5 ps
     - 18.1 ps
   * - ``core_clk``
     - FF
     - 190.5 to 214.5 ps
     - 204.5 ps
     - 24.0 ps
   * - ``ring_clk``
     - SS
     - 127.6 to 129.5 ps
     - 128.6 ps
     - 1.9 ps
   * - ``ring_clk``
     - FF
     - 64.6 to 66.9 ps
     - 65.9 ps
     - 2.3 ps

The figures come from ``make check-skew`` on the extracted layout of
release 1.4 without derates. The SRAM clock pins are sinks of the register
tree like the flops, and lie from 361.7 to 366.2 ps at SS. Both trees are
within the plan's aim of 30 ps at both corners.

The port budgets count from the mean clock arrival at the registers with
sign-off's derates (figure ``clock_arrival_CLOCK_func_CORNER_ns`` of the
sign-off report), so the neighbour's registers must be clocked that much
after the block's clock pin. Sign-off holds the registers on port paths
close to that mean at every corner.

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
   * - keep at least two entries per thread free for reissue, and take an
       offered micro-op into them only if it can issue
     - ``iq_reissue_ready`` can wait on a pick, and the thread can deadlock.
   * - take an offer into the reserve only if each source is written or
       its producer sits in a reserved entry, and otherwise refuse it with
       ``iq_reissue_retry`` unless an ordinary entry takes it
     - two such consumers can fill the reserve ahead of their producer, and
       the thread deadlocks.
   * - answer every valid offer within 32 cycles, and never refuse one
       that can issue while the thread has a reserved entry free
     - not detected. The lane stalls, or a micro-op circulates without end.
   * - count a reissued micro-op's sources ready only once their producers
       have written their results
     - not detected. A wake lost while the entry was parked lets the
       micro-op issue on a stale operand.

The reissue reserve of two entries per thread is what lets a chain of
cancelled micro-ops drain. The unit picks producers before their consumers
and never reissues a micro-op ahead of an older one of the same list pair
(one fill ID, or always-ready), so in ordinary operation the producer of a
chain reaches the reserve first. The order is not guaranteed across list
pairs, after a write-back, after a refusal, or under a long backlog in which
wake ages saturate at 15 and the tied entries are taken in round robin by
index (interface specification, section Pick).

The refusal covers those cases. A consumer whose producer is still parked
in the unit, was refused, or waits itself for such a micro-op, cannot issue, so the issue queue refuses it
rather than let it hold a reserved entry. The unit relinks the refused
micro-op at the tail of its bank's always-ready list, costing no free
entry, and offers it again behind the entries already there. After a
refusal in cycle *n* the lane offers nothing in *n* + 1, so each refusal
costs the lane at least one cycle. Case R2-2 of the Novara-RPL design
review is closed by this rule.

Data cache
----------

The data cache must report a hit or miss for each granted load exactly four
cycles after its issue. It may return a fill from the cycle after the last
response that named its ID, so a miss that merges into a fill already on its
way needs no extra cycle of delay. Up to two fills return a cycle, with
different IDs, and a fill ID may be used for a new miss from the cycle in
which its fill returns. A fill in the same cycle as the first response that
names its ID is too early and is ignored. A missing or extra response, and a
fill of an ID that is not outstanding, are recorded in the ERROR register
(bits 0 and 2).

Register ring and BIST
----------------------

The ring node answers requests whose node field equals the top's parameter
``NODE_ID`` (default 5). The parameter is fixed when the block is hardened,
and all copies of the layout answer to the same node. A ring must therefore
pass at most one replay unit, or the block must be hardened once for each
node ID that is needed.

Memory BIST is run through the ring registers. A write of 1 to bit 0 of
BIST_CTRL (0x01) requests a run. The unit stops load grants, waits until
nothing is in flight, and runs March C- on all twelve macros in about 2,600
core cycles, after which every list is empty and grants resume. BIST_STATUS
(0x02) gives busy, done and fail, and bits 27:16 name the failing macros.
The top polls it until done is set. Note that the run starts only once
every parked micro-op has been transferred, so the issue queue must keep
taking offers after the request. The register map is in the interface
specification, section Register ring.

From release 1.2 on, ERROR (0x03) is write-one-to-clear and ID[11:8] holds
the metal revision, 1 from release 1.2 on and 0 in release 1.1, so software can
tell the two dies apart. A clear reaches the core register through the
status handshake, a copy every sixth ring cycle. For a write in ring cycle
*w*, the register is cleared in ring cycle *w* + 2 to *w* + 7, a read up to
*w* + 7 never shows the clear and a read from *w* + 13 on always does, so an
error handler reads ERROR back no earlier than thirteen ring cycles after
its write. An error recorded after the write and before the core's clear is
cleared with it. Writes between two copies are merged, so no clear is lost.
The first copy after a core reset clears nothing, and a write while the
core is in reset clears nothing. The rules and the cycle of every step are
in the interface specification, section Error clears.

Scan
----

There are 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``, and in mode
``shift`` both clocks run at 100 MHz. ``scan_en`` is 1 in ``shift`` and 0 in
``func``, and changes only while both clocks are stopped. The scan flops have only an inverted
output, so the data invert at each flop along a chain. Chain lengths are
recorded at stitching and delivered with the netlist. ``make scan-sim``
flushes every chain on the final netlist.

Spare cells
-----------

The block holds 128 spare groups for metal-only changes, 126.9 um2 or 1% of
its standard cells at the floorplan. Each group stands in one row and holds
a ``TIEHIx1``, ``TIELOx1``, ``NAND2x1``, ``NOR2x1``, ``INVx2``, ``BUFx2``,
``AOI21x1``, ``OAI21x1`` and ``SDFHx1`` of the R flavour, named
``spare_<n>_<cell>``. The NAND and AOI inputs are tied to the group's
``TIEHI`` and every other input, the flop's clock, scan enable and scan input
included, to its ``TIELO``. The outputs are open. A change must cut a spare
input from its tie before it uses it, and a spare flop clocked by ``clk``
must be stitched into a chain or listed as unscanned.

The groups lie in 16 rows from 9.7 to 217.1 um up, about 13.8 um apart, and
in columns about 14 um apart, their first cells from 11.6 to 136.0 um from
the west edge, moved aside where a macro pair, its channel or an M5 strap
stands. ``views/novara_rpl_spares.txt`` lists all 1,152 spare cells of the
layout
with their masters, places and orientations. None is used.

Power and bumps
---------------

The block has one supply, ``VDD`` at 0.63 V at SS, and ``VSS``. Its IR drop
is signed off with the supply bumps in one fixed phase.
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

The other phase, with a VSS bump at the centre, was solved on the final
layout with the same power and the same check (``make ir-phase``). It also
meets 3% at 1.25 times virus power, because the drop mostly swaps rails
with the phase.

.. list-table:: Worst instance drop at 1.25 times virus power, percent of 0.63 V
   :header-rows: 1
   :widths: 34 22 22 22

   * - bump at the centre
     - rail
     - 850 MHz
     - 950 MHz
   * - VDD (signed off)
     - VDD
     - 2.12
     - 2.14
   * - VDD (signed off)
     - VSS
     - 1.71
     - 1.73
   * - VSS
     - VDD
     - (not run)
     - 1.74
   * - VSS
     - VSS
     - (not run)
     - 2.10

A pitch that is an odd multiple of 50 um would therefore hold the IR limit.
The rule of 100 um stands until the sign-off configuration covers both
phases, because only the VDD phase is signed off; the VSS phase is solved
by the same check but not signed off.

Sign-off treats each bump as an ideal source. The drop in the bumps and the
package adds to the block's drop and is not part of its budget.

On the die of 152.658 by 228.96 um the array lands 7 VDD and 8 VSS bumps
(``signoff/power_sources.toml``, written by the flow from the DEF). Power at
the virus workload is 42.08 mW at SS at 950 MHz, of which 23.0 mW are the
stated SRAM figures and 3.7 mW the clock trees, and the drop at that power
is 1.71% of the supply on VDD and 1.38% on VSS. The 850 MHz grade draws
40.33 mW, of which 22.9 mW are the SRAMs and 3.3 mW the clock trees, with a
drop of 1.70% on VDD and 1.37% on VSS (release runs of release 1.4).

SRAM timing and power
---------------------

The kit gives each SRAM one typical view without a slow or fast corner, and
its power figures are not used. The block times the macros with that view
at every corner, with twice the on-chip derate of the logic (10% on their
own delays). Power counts each ``fakeram7_128x64`` as 2.0 mW and each
``fakeram7_256x32`` as 1.6 mW, 22.4 mW for the twelve. Both are estimates.

.. list-table:: Worst slack of the SRAM paths, ``func`` at 850 MHz (``make sram-slack``)
   :header-rows: 1
   :widths: 40 20 20

   * - path
     - SS
     - FF
   * - macro read data to a register
     - 160.6 ps
     - 405.6 ps
   * - register to a macro input, setup
     - 164.6 ps
     - 470.5 ps
   * - register to a macro input, hold
     - 113.0 ps
     - 31.4 ps

The read path is the margin that matters. At 850 MHz its 160.6 ps at SS
cover a macro clock-to-output of up to about 401 ps, 84% over the typical
218 ps, since the derated figure of 240 ps already holds 22 ps of it. At
950 MHz the same path keeps 36.6 ps (``make grade-paths``, flow
extraction), which covers up to about 277 ps, 27% over the typical figure.
A slow macro moves
only paths inside the block, so the ports and the Liberty views are not
affected. If real SRAM views are slower than that, the block must be timed
again before the top can rely on its views. The IR drop rests on the stated
power and moves with it in proportion.

Hand-off views
--------------

``make views`` writes every view from the routed database into
``build/views``, and ``make handoff`` copies the LEF, the Liberty, the SDCs
of both grades and the spare cell list into ``views/``, where they are
committed. Sign-off compares the committed copies with a fresh build (check
``rebuilt``). The GDS, netlist
and SPEF are not committed, and ``make release-hashes`` prints their SHA-256
for the release record. Every library and structure date in the GDS is
1970-01-01 00:00:00, so the same DEF always gives the same GDS.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``novara_rpl.gds``
     - layout, merged with the macro layouts
   * - ``novara_rpl.lef``
     - abstract, with every occupied layer blocked
   * - ``novara_rpl_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner, from mode ``func``
   * - ``novara_rpl.v``
     - netlist with the scan chains stitched
   * - ``novara_rpl_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics, the same at each corner since the kit has one set of
       extraction rules
   * - ``novara_rpl_func.sdc``, ``novara_rpl_shift.sdc``
     - the block's constraints of each mode at 850 MHz, with the mean clock
       arrival resolved to one register clock pin chosen over all three
       corners
   * - ``novara_rpl_func_950.sdc``, ``novara_rpl_shift_950.sdc``
     - the same for the 950 MHz grade

Each Liberty view is written in a session of its own corner, from the
constraints of ``func`` without port drivers. It includes:

- the clock insertion delay of the block's own tree, in every setup, hold
  and clock-to-output arc, with the source latency at 0;
- the block's 5% on-chip derates, in its setup and hold arcs only;
- clock-to-output delays as tables of the load, so that the top's own
  loads apply. From release 1.2 on, each table also holds a point at the
  output's own wire plus the specification's 5 fF, valued from the block's
  own change in delay between no load and that load, because the points
  that the model writer chooses start at the wire and go on in steps of
  about two, and the delay between them is not linear.

It leaves out:

- the clock uncertainty (35 ps setup, 8 ps hold), which the top adds in its
  own constraints;
- any derate on the clock-to-output arcs. The top must set its cell-delay
  derate of 5% early and late, which then applies to those arcs alone, since
  cell-delay derates do not touch check arcs. ``make view-check`` compares
  the model with the flat block that way at SS and FF, and allows no arc of
  300 to be optimistic by more than 0.5 ps (Novara-RPL run record, Liberty
  model against the routed block). Release 1.4's model misses this in 5
  checks, all on setup at the wake inputs, by up to 4.3 ps
  (``iq_wake_load[1]`` at SS), so the top must add that much to the setup of
  ``iq_wake_valid`` and ``iq_wake_load`` until the model is mended;
- the drivers of the inputs and the loads of the outputs, which come from
  the top's netlist;
- the paths of exceptions with ``-through`` or ``-to``, and the shift mode,
  since ``scan_en`` is 0 in ``func``. Scan shift at the top is timed with
  the netlist and SPEF.

The IR drop map of the virus run is delivered beside the views.
