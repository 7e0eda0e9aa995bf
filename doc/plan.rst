Novara-RPL design plan
======================

Novara-RPL is the replay unit of one two-thread core of a 96-core server
processor. It sits beside the issue queue, which wakes a load's dependents on
the assumption that the load hits. The unit records these speculative wakes
in a dependency matrix of 128 scheduler entries by ``SLOTS`` load-shadow
slots. A woken entry inherits the row of its producer, and a hit clears the
load's column. When a load misses, the unit reports a 128-bit cancel vector,
picks the cancelled micro-ops four a cycle (at most two per thread), parks
their 128-bit payloads in SRAM on per-fill lists and reissues them two a cycle
over valid/ready once every fill they wait for has returned.

Behaviour at the ports and ring registers is defined by the Novara-RPL
interface specification. The unit is copied 96 times on the die, and its
area is weighed against each feature for that reason.

The block is implemented flat as one level, ``novara_rpl``, in ASAP7 at
850 MHz, with about 105,000 placed instances and twelve SRAM macros (see
`Planned size`_).
One level keeps timing, scan and IR drop in one database, and there is no
partition and no timing step across levels.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - function
   * - matrix
     - ``rpl_matrix``
     - per row: ``SLOTS`` slot bits, a cancelled bit, a 16-bit fill mask and
       a 4-bit wake age. Inheritance, hit and miss column clears, cancel
       register, settle rule, row clear at pick.
   * - slot tracker
     - ``rpl_slot_tracker``
     - free slots, a reserve of up to two slots per issue port and the
       grants, slot of each load through the four-cycle shadow, hit and miss
       masks and fill IDs of the responses.
   * - cancel picker
     - ``rpl_cancel_picker``
     - up to two pickable rows per thread a cycle, oldest wake age first,
       one into each bank of the thread, against the banks' free entries.
   * - list manager
     - ``rpl_list_manager``
     - free entries and lists per thread, bank and fill ID, park writes,
       fill return, walk and write-back, bank arbitration. It is the
       control-heavy unit.
   * - reissue path
     - ``rpl_reissue``
     - two lanes with valid/ready, a two-entry skid buffer per lane and the
       output registers.
   * - ring node
     - ``rpl_ring_node``
     - daisy-chained register ring stop in ``ring_clk``, with the ID, BIST
       and error registers.
   * - memory BIST
     - ``rpl_mbist``
     - March C- over all twelve macros in ``core_clk``, started and read
       over the ring.
   * - wrappers
     - ``rpl_payload_ram``, ``rpl_link_ram``, ``rpl_clock_gate``,
       ``rpl_sync``, ``rpl_reset_sync``
     - macros with their BIST multiplexers, clock gate with test enable,
       two-flop synchronizers.

Pipeline
--------

Each path is named by its stages. An input is registered at the block edge
in the first stage of its path, and each output leaves from a register.

.. list-table:: Wake and cancel
   :header-rows: 1
   :widths: 12 88

   * - stage
     - content
   * - W0
     - ``iq_wake_*`` arrive and are registered. Each producer index is
       decoded and its row (slot bits, cancelled bit, fill mask) is gathered
       128 to 1 and registered, together with the slot of each granted load.
       W0 also records which of this cycle's wakes reach each producer, so
       that W1 adds what those wakes pass on (back-to-back issue).
   * - W1
     - the matrix is updated in one cycle by the broadcast of the four
       registered producer rows, inheritance, hit clear, miss select, OR per
       row and cancel register, then the miss clear and the wake age.
   * - W2
     - ``iq_cancel_vector`` is driven from the cancel register.

.. list-table:: Miss
   :header-rows: 1
   :widths: 12 88

   * - stage
     - content
   * - C0
     - ``dc_resp_*`` are registered at the south edge, four cycles after the
       load was issued.
   * - C1
     - the slot of each response is taken from the shadow pipeline, and the
       hit and miss masks and one-hot fill IDs are registered.
   * - C2
     - this is a W1 cycle. The masks are applied to the matrix together with
       that cycle's wakes.
   * - C3
     - this is the following W2. The rows that held the slot at C1 are
       reported cancelled.

.. list-table:: Fill and reissue
   :header-rows: 1
   :widths: 12 88

   * - stage
     - content
   * - F0
     - ``dc_fill_*`` are registered.
   * - F1
     - the fill's lists in all four banks are detached for reissue and
       restart empty.
   * - F2
     - bank arbitration, and the read address goes to the payload and link
       macros.
   * - F3
     - SRAM read. Payload data are registered at the west edge, and the link
       record steers the next address of the walk.
   * - F4
     - ``iq_reissue_*`` offer the micro-op.

A pick visible in cycle *p* clears its row at the end of *p*. Its payload
arrives in *p* + 2 and is written with its link record in *p* + 3.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 14 34

   * - clock
     - port
     - period
     - mode
     - domain
   * - ``core_clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - ``func``
     - everything except the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 4.0 ns (250 MHz)
     - ``func``
     - ring node, asynchronous to ``core_clk``
   * - ``shift_clk``
     - ``clk``
     - 10 ns (100 MHz)
     - ``shift``
     - scan shift of the core chains
   * - ``ring_shift_clk``
     - ``ring_clk``
     - 10 ns (100 MHz)
     - ``shift``
     - scan shift of the ring chain

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - mode
     - ``scan_en``
     - use
   * - ``func``
     - held at 0
     - normal operation, closed at SS for setup and at FF for hold
   * - ``shift``
     - held at 1
     - scan shift through the 16 chains, closed at the same corners

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. Cells
and nets are derated by 5% early and late. The macro views are typical only.
The macros' delays are therefore derated by 10%, and figures that rest on
them are estimates until sign-off timing.

Each domain has its own active-low reset, ``rst_n`` and ``ring_rst_n``. Each
is synchronized by two flops on the ungated clock of its domain and then
applied synchronously, because no ASAP7 scan flop has an asynchronous reset.
Clock gates are enabled while their domain is in reset, to make sure gated
registers are reset too. The length of each reset and what it clears are
given in the interface specification, section Clocks and resets.

The two domains meet only in handshakes through ``rpl_sync``. Each crossing
is bounded to one core period (1.176 ns) with clock latency ignored, and its
hold check is cut. The reset inputs are bounded the same way.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 52

   * - macro
     - per thread
     - size (um)
     - use
   * - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.60
     - payloads. Each bank is two macros side by side (bits 63:0 in ``lo``,
       bits 127:64 in ``hi``).
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.00
     - link records, one macro per bank. Row *e* holds the record of payload
       entry *e*.

Instances are named ``u_payload_t<thread>_<even|odd>_<lo|hi>`` and
``u_link_t<thread>_<even|odd>``. All macros are single-port. Rows 128 to 255
of the link macros are not used by the function, because the kit has no
shallower 32-bit macro, and BIST still tests them. The kit's simulation models
are unusable, and the project has its own (plain writes, read data held after
a cycle without a read).

A bank does one access a cycle, a park write (payload and link record at one
address) or a reissue read or write-back. Park writes take precedence. A
thread's parks alternate between its banks, and the bank is chosen at pick
time, two cycles before the payload arrives. The reissue side then knows
which banks are taken.

.. list-table:: Link record
   :header-rows: 1
   :widths: 14 16 70

   * - bits
     - field
     - content
   * - 6:0
     - next
     - entry that follows in the same list
   * - 22:7
     - mask
     - fills still awaited, one bit per fill ID
   * - 31:23
     - stamp
     - write order within the list pair, compared modulo 512

Sizes and margins
-----------------

Planned size
~~~~~~~~~~~~

The first estimate of about 50,000 placed instances was made before any RTL
existed. The first synthesis of the complete RTL measured the size instead,
and the plan is corrected to it: about 105,000 placed instances at the
smallest legal ``SLOTS`` (12). Of these, about 88,000 are logic cells from
synthesis (83,791 at the first synthesis, before registers were kept
apart for the sign-off checks), about 12,000 are buffers, hold cells and
clock buffers added by the layout, about 5,000 are tap cells, and 12 are the
SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - source
   * - cells after synthesis, ``SLOTS`` = 12
     - 83,791
     - first synthesis, high effort
   * - cells after synthesis, ``SLOTS`` = 16 and 20
     - 90,078 and 96,953
     - first synthesis, high effort
   * - placed instances, ``SLOTS`` = 12
     - 104,956
     - placement of the frozen RTL (99,876 cells, 5,068 taps, 12 SRAMs)

Three units set the size. The matrix keeps a row of ``SLOTS`` slot bits, a
cancelled bit, a 16-bit fill mask and a 4-bit wake age for each of the 128
entries, and every row gathers its producers' state from four wake vectors
in one cycle, so its logic grows with 128 x 4 x (``SLOTS`` + 21). It took
51,000 cells at ``SLOTS`` = 16. The cancel picker sorts the pickable rows of
each thread by wake age and takes two a thread a cycle, 24,000 cells. The
list manager with its four banks, free maps and two walkers took 16,600.
The rest (reissue lanes, slot tracker, BIST, ring node and top level) is
under 6,500. No unit carries logic beyond the function, and none is padded
or cut to meet the estimate.

Load-shadow slots
~~~~~~~~~~~~~~~~~

A load issued in cycle *t* gets its response in *t* + 4 (C0), registered in
*t* + 5 (C1) and applied in *t* + 6 (W1), at the end of which its slot is
released. A slot is therefore held for seven cycles per load. Each port also
keeps up to two slots in reserve, because a grant in cycle *n* permits a load
in *n* + 1 and must rest on a slot that is already set aside. With all four
reserves full, eight slots wait in reserves and the rest carry loads in flight.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``SLOTS``
     - in reserves (4 x 2)
     - for loads in flight
     - sustained loads a cycle (divided by 7)
   * - 12
     - 8
     - 4
     - 0.57
   * - 16
     - 8
     - 8
     - 1.14
   * - 20
     - 8
     - 12
     - 1.71

A single port that issues a load every cycle needs 7 + 2 = 9 slots. With
``SLOTS`` = 16 one port can run at full rate while the other three hold their
reserves (9 + 6 = 15), and the four ports together sustain about 1.1 loads a
cycle. A load that finds no slot waits for its grant. ``SLOTS`` is a parameter
of the top, accepted from 12 to 20 and planned at 16. It is fixed within that
range after the first synthesis.

Park entries
~~~~~~~~~~~~

Each thread and bank has one list per fill ID and one always-ready list,
17 lists in all. Each list owns one reserved empty entry from reset, which
the next park fills before it links a newly taken entry. A bank of 128
entries therefore holds 128 - 17 = 111 parked micro-ops, a thread 222 and the
unit 444.

Link record and stamp
~~~~~~~~~~~~~~~~~~~~~

The record needs 7 bits for the next pointer (128 entries), 16 for the fill
mask (16 fill IDs) and 9 for the stamp, 7 + 16 + 9 = 32 bits, which is the
width of the 256x32 macro. The stamp counts the writes into one list pair,
which holds at most 222 entries, so a 9-bit stamp compared modulo 512 always
orders two entries of a pair correctly.

W1 path
~~~~~~~

The path from the registered wake vectors to the cancel register is one
cycle, because a miss must also cancel entries woken in the same cycle. The
figures below are LVT cell delays at SS from the first estimate of the logic
depth, with the producer-row gather in W1 as first planned.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - delay (ps)
   * - clock to Q
     - 67
   * - one-hot producer-row gather, four ports of 128 rows
     - 212
   * - broadcast of the four producer rows to 128 rows
     - 108
   * - inheritance and hit clear
     - 107
   * - miss select and OR of ``SLOTS`` + 1 inputs
     - 145
   * - setup
     - 24
   * - cells
     - 663
   * - cells with 5% derate
     - 696

The period of 1,176 ps less 35 ps of uncertainty and 30 ps of skew leaves
1,111 ps, so 415 ps would remain for wire. Synthesis of the first RTL with
the one-hot selects registered in W0 and the gather in W1 gave about
1,150 ps before wires, so the gather was moved into W0, where the wake
indices arrive at 470 ps and leave about 600 ps for the decode and the
128 to 1 selection. W1 then starts from the registered producer rows, about
15 cell levels to the pickable and cancel registers. A producer that issues
in the cycle after its own wake is covered by the W0 record of which wakes
reach it. The slack of both paths is measured at placement (Novara-RPL run
records). SLVT cells are used only where repair puts them, and their share
is held at or below 28% of cells.

SRAM read path
~~~~~~~~~~~~~~

In F3 the macro's clock-to-output delay is 218 ps in its typical-only view,
240 ps with the 10% derate. The same 1,111 ps as above leave about 870 ps for
the wire from the macro pins to the output registers at the west edge (at
most about 100 um on the planned outline), the output multiplexer and setup.
The walk also feeds the link record back through the next-address
multiplexer to the address pins of the same bank, whose setup is 50 ps
(55 ps derated). These figures are estimates and are measured at placement.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - figure
     - derivation
     - planned
     - limit
   * - miss to cancel (cycles)
     - C0 response, C1 masks, C2 matrix, C3 cancel vector
     - 3
     - at most 3
   * - fill to reissue (cycles)
     - F0 fill, F1 detach, F2 address, F3 read, F4 offer, counted from the
       later of the fill and the park write
     - 4
     - at most 5
   * - picks a cycle
     - two per thread, one into each bank
     - 4
     - at least 4.0
   * - reissues a cycle
     - two, from one thread alone (one from each bank) or one from each
       thread
     - 2
     - at least 2.0

The pick rate is measured over a cancel burst with two or more pickable
entries per thread and free space in the banks, and the reissue rate over a
drain with eligible micro-ops in both threads and both lanes ready. A pick in
cycle *p* is written in *p* + 3. A micro-op whose fills have all returned is
then offered by *p* + 7 without contention.

BIST
~~~~

March C- takes ten operations per address. On the 256-row link macros that
is 10 x 256 = 2,560 cycles, and all twelve macros run at once. With the start
and end handshakes a run takes about 2,600 core cycles, or about 3.1 us.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle whose west edge is 1.5 times its north edge, at 48%
utilization. The figures below come from the macro views and an estimate of
the cell area. The outline is fixed at RTL freeze from the cell area measured
after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um2)
   * - 8 x ``fakeram7_128x64`` (16.72 x 21.60 um)
     - 2,889
   * - 4 x ``fakeram7_256x32`` (8.36 x 42.00 um)
     - 1,404
   * - macros
     - 4,294
   * - standard cells (estimate)
     - about 5,500
   * - total
     - about 9,800
   * - die at 48%
     - about 20,400

With a north edge of width *w*, the area is 1.5 *w*\ :sup:`2`. This gives
*w* of about 117 um and a west edge of about 176 um after rounding to the
placement grid.

At RTL freeze (commit 470f4cd, ``SLOTS`` = 12) synthesis gave 12,437 um2 of
standard cells with the scan flops in, more than twice the estimate, so the
outline is frozen at 152.658 by 228.960 um (34,952.6 um2, west edge 1.4998
times the north edge), which the floorplan fills to 48.3%. The placement
record (Novara-RPL run records) names the units behind the difference.

Macros
~~~~~~

Thread 0's six macros form a row along the north edge and thread 1's a row
along the south edge, flush with the edge. The kit places all signal pins of
both macros on the west side in M4. The macros of a bank (``lo`` and ``hi``)
and the two link macros of a thread are placed in facing pairs, one mirrored
(MY) beside one in R0, so that their pin sides face each other across a
channel. A row holds 4 x 16.72 + 2 x 8.36 = 83.6 um of macros plus three
channels.

Each channel holds hold buffers for the inputs of both macros of its pair.
A 128x64 macro has 73 timed inputs (enable, write enable, 7 address and 64
data bits), and a payload pair with five buffers per input needs about 730
buffers. At 0.216 x 0.27 um each that is about 43 um2 along a 21.6 um pin
side, or 2 um of width when packed. The payload channels are therefore at
least about 4 um wide, so that the buffers sit at half density beside the
pin columns (estimate). The link pair needs far less per micron of pin side.
The macros block M1 to M4 only, and signals cross them on M5 to M7.

Logic
~~~~~

The matrix and the cancel picker fill the middle band against the west edge,
where the wake and cancel pins are. The list manager and reissue logic sit
east of the matrix between the two macro rows. The slot tracker sits south
of the matrix, near the ``dc_`` pins at the west end of the south edge. The
ring node, BIST control and scan
logic sit at the west end of the north edge.

Placed units
~~~~~~~~~~~~

.. image:: images/floorplan_units.png
   :width: 560

The picture is generated by ``make picture-units`` from the routed DEF and
its netlist of the final layout. Registers carry their unit's hierarchical
name, and the unnamed logic takes the unit that most of its neighbours on
shared nets belong to, so unit boundaries are approximate. Pins are drawn
outside the edge, one lane per interface.

The wake and cancel pins fill the west edge from about 43 to 186 um, and the
matrix lies straight east of them, from the west edge to about 125 um and
from about 45 to 205 um up. The cancel picker sits north-west of the
matrix, about 15 to 50 um from the west edge and 185 to 218 um up, below
the ring node and west of thread 0's payload macros, which begin at 50 um.
The rest of its cells are spread through the north part of the matrix. Its
picks reach thread 0's SRAM row directly and thread 1's row across the
matrix. The list control and most of the four list banks stand in a column
along the east edge, from about 120 um to the edge and from 25 to 170 um
up, between the two rows of link macros. Banks 0 and 1 of thread 0 take the
north half of the column next to their link macros, and banks 2 and 3 of
thread 1 the south half. About a fifth of banks 2 and 3 sit apart in the
south-west corner, within 50 um of the west edge and 35 um of the south
edge, and about a quarter of bank 1 sits beside the slot tracker, 100 to
125 um from the west edge and 45 to 65 um up.

Reissue data leave the macros westward. The reissue path sits in the south,
40 to 90 um from the west edge and 15 to 50 um up, over thread 1's even
payload macros. The reissue pins of lane 1 (1 to 40 um up the west edge) lie
40 um west of it, with banks 2 and 3 between them, and the outputs of lane
0 cross the die to the north end of the west edge (190 to 228 um). The slot
tracker lies at the south-east of the matrix, 80 to 110 um from the west
edge and 35 to 65 um up, east of the reissue path. The ``dc_`` pins take the
south edge from 2 to 48 um, about 30 um west of it.

The next floorplan change is a region for the cancel picker north of the
matrix and a band for the list banks between the matrix and the east
column, so that the picks to thread 1's banks no longer cross the matrix.
In the last global route, nearly half of the crowded gcells lie in the
middle of the matrix, 40 to 80 um from the west edge and 80 to 120 um up,
and a quarter lie at the same distance 160 to 200 um up, where the picker's
cells reach into the matrix. The tightest, at 113%, is at (77, 180) um. The
reissue path should also be split by lane so that lane 0 sits under its own
pins at the north end.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - ports
     - pins
     - order
   * - west
     - ``clk`` and all ``iq_`` ports
     - 1,647
     - ``clk`` at the middle. Wake and cancel pins ordered by entry along
       the middle band, so that each row's wires run straight east. Payload
       pins of lanes 0 and 1 and reissue lane 0 on the north part, payload
       lanes 2 and 3 and reissue lane 1 on the south part.
   * - south
     - ``dc_*``
     - 34
     - at the west end, 2 to 48 um
   * - north
     - ``ring_*``, ``scan_*``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - 134
     - at the west end

The west edge carries about 9.4 pins per micron. On the estimated outline M4
offers about 3,700 tracks along the full edge at its 48 nm pitch and M6 about
2,750 at 64 nm. The pins fit on these two horizontal layers using every
second track. The port budgets are given in the Novara-RPL integration
notes, section Port budgets.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry only power.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - layer
     - direction
     - use
   * - M1, M2
     - rows
     - standard-cell rails
   * - M5
     - vertical
     - straps
   * - M6
     - horizontal
     - straps
   * - M7
     - vertical
     - straps
   * - M8
     - horizontal
     - wide interleaved VDD and VSS straps
   * - M9
     - vertical
     - wide interleaved VDD and VSS straps, contacted by the bumps

The strap pitch is halved over the matrix band, where the power virus toggles
most and tracks are scarcest at 48% utilization.

Supply enters from bumps on a 50 um array centred on the die, alternating VDD
and VSS in a checkerboard with VDD at the centre. Each bump is a 20 um square
pad, modelled as the points where the M9 straps of its rail pass under the
pad. On the estimated outline a 3 by 3 array lands on the die, five VDD bumps
(centre and corners) and four VSS (edge middles). The rule that keeps this
phase in all copies of the core is given in the Novara-RPL integration notes,
section Bumps.

The limit is a static drop of 3% on VDD and on VSS, each counted alone, at
1.25 times virus power at SS (0.63 V). Static drop is linear in current, so
the limit is 3% / 1.25 = 2.4% at virus power, which sign-off measures. The
design target is 2.0%, split between the grid levels as below, which leaves
0.4% for the hot spots of the matrix.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - drop (%)
     - at 0.63 V (mV)
   * - bump contact, M8 and M9
     - 0.9
     - 5.7
   * - M5 to M7 straps
     - 0.5
     - 3.2
   * - rails and vias to the cells
     - 0.6
     - 3.8
   * - design target
     - 2.0
     - 12.6
   * - limit at virus power
     - 2.4
     - 15.1
   * - limit at 1.25 times virus power
     - 3.0
     - 18.9

.. image:: images/ir_virus_vdd.png
   :width: 320

.. image:: images/ir_virus_vss.png
   :width: 320

The maps are generated by ``make ir-maps`` from the virus run of the
sign-off of the final layout (DEF sha256 3aa847ec), scaled to 1.25 times
virus power. The worst pins are macro supply pins at the east ends of the
SRAM rows, 13.46 mV (2.14%) on VDD at ``u_payload_t1_odd_hi`` and 11.08 mV
(1.76%) on VSS at ``u_payload_t0_even_hi``. The logic under
the matrix stays below about 1%.

Macro power is not taken from the kit's views. Each 128x64 macro counts as
2.0 mW and each 256x32 as 1.6 mW (estimates). The twelve macros draw
8 x 2.0 + 4 x 1.6 = 22.4 mW, about 36 mA at 0.63 V. Sign-off reads the macros
from a run-time copy of their Liberty without power groups, to count these
figures alone. The cell power comes from the virus run's activity and is
measured at sign-off.

Clock tree and scan
-------------------

The core tree is built from ``clk`` at the middle of the west edge, and the
macro clock pins are hung on the register tree. At SS it aims at 30 ps of skew
and about 450 ps of insertion (estimate). With 5% derate early and late, the
unshared part of the tree costs about a tenth of its delay in the hold margin
of the macro inputs. The hold buffers in the channels are sized for it.
Skew and insertion are measured after clock tree synthesis. The final
layout reaches 35.5 ps among the registers and 51.3 ps with the macro clock
pins at SS, with 370 ps of insertion. Each macro's clock buffer stands
beside the macro and is tapped from the tree one to three levels above a
leaf. The flow resizes each tapped tree buffer back to its arrival before the
taps and picks the level and buffer size that bring the macro nearest the
registers' mean. The levels lie about 40 ps apart, so a macro can still sit
up to 30 ps from that mean.

Clock gates are ``rpl_clock_gate`` instances on the wake and payload input
registers, the matrix row groups, the reissue registers, BIST and the ring
registers. Their test enable is ``scan_en``, which keeps all gated registers
clocked in ``shift``.

Full scan uses SDFH flops, which have only a QN output, so the data invert
at each flop along a chain. There are 16 chains, 15 in ``core_clk`` balanced
to within one flop and one in ``ring_clk``, stitched by location after global
placement. No chain ends on the first stage of a synchronizer. ``scan_en``
gets a separate buffer tree. Chain lengths are recorded at stitching.

Verification
------------

The testbench is written from the interface specification and checks the
unit against a reference model. It has twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - content
   * - ``+test=random`` (seeds 1 and 2)
     - random traffic
   * - ``+test=hazards``
     - requests that meet in one cycle, including grants used in
       consecutive cycles with the reserve nearly empty
   * - ``+test=double_miss``
     - two misses on one micro-op, in one cycle and apart, and a
       write-back
   * - ``+test=slot_exhaust``
     - all loads missing, grants held to the slot count
   * - ``+test=fill_reuse``
     - fill ID reuse while the old generation drains
   * - ``+test=storage_full``
     - one bank filled to its last entry across many fill IDs
   * - ``+test=long_chain``
     - a dependency chain longer than the reissue reserve, and a loop of
       more than 20 iterations that ends in a miss
   * - ``+test=workload``
     - sustained traffic that measures the pick and reissue rates and gives
       the activity for power
   * - ``+test=virus``
     - each cycle all loads miss, all entries wake and cancel and all macros
       are accessed, for power and IR drop
   * - ``+test=bist``
     - BIST over the ring, then normal traffic
   * - ``+test=resets``
     - each reset alone and both together, in mid-traffic, at minimum length
       and from a random start

Each run reports its worst miss-to-cancel and fill-to-reissue latency. The
replay rules are also model-checked by a message model and a pipeline model,
and a four-state simulation checks that no control output is unknown after
reset. Scan shift and BIST are simulated on the final netlist.
