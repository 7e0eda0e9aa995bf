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
     - per row: ``SLOTS`` slot bits, a 16-bit fill mask (the row is
       cancelled while it is not empty) and a 4-bit wake age. Inheritance, hit and miss column clears, cancel
       register, settle rule, row clear at pick.
   * - slot tracker
     - ``rpl_slot_tracker``
     - free slots, a reserve of up to two slots per issue port and the
       grants, slot of each load through the four-cycle shadow, hit and miss
       masks and fill IDs of the responses.
   * - cancel picker
     - ``rpl_cancel_picker``
     - up to two pickable rows per thread a cycle, oldest wake age first
       and saturated ages in round robin, one into each bank of the
       thread, against the banks' free entries.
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
       decoded and its row (slot bits, cancelled state, fill mask) is gathered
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
released. The released slot joins a reserve at that same edge, backs a grant
in *t* + 7 and carries the next load in *t* + 8, so a slot serves one load
every eight cycles. Each port keeps up to two slots in reserve, because a
grant in cycle *n* permits a load in *n* + 1 and must rest on a slot that is
already set aside, and the refill gives one free slot a cycle to every port
whose reserve is short. Four ports that load whenever granted keep every
slot in this cycle of eight, so the unit sustains ``SLOTS`` / 8 loads a
cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - ``SLOTS``
     - sustained loads a cycle (``SLOTS`` / 8)
     - measured, four ports loading whenever granted
   * - 12
     - 1.50
     - 1.50
   * - 16
     - 2.00
     - 2.00
   * - 20
     - 2.50
     - 2.50

The measured figures come from the case ``grant_rate`` of the testbench run
``slot_exhaust`` over 400 cycles, at ``SLOTS`` = 16 and 20 on copies of the
RTL with the parameter's default changed (``slots_16`` and ``slots_20`` of
the broken-copy cases). A single port that issues a load every cycle needs
6 + 2 = 8 slots. With ``SLOTS`` = 16 one port can run at full rate while the
other three hold their reserves (8 + 6 = 14). A load that finds no slot
waits for its grant. ``SLOTS`` is a parameter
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
the wire from the macro pins to the reissue lane registers at the west edge,
the lane's four-way selection and setup. Each lane is fenced beside its own
pins (see `Reissue lanes`_), so a lane reads the far macro row across the
die: lane 0 at the north end takes thread 1's payloads from pins about 22 um
up and 60 um from the west edge, which is about 250 um of wire. At the
detailed placement of release 1.1 the paths into the lane registers keep
157.9 ps (lane 0) and 151.8 ps (lane 1) of setup slack at SS
(``make report-reissue``).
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

Area
----

The unit stands beside the issue queue of each of the 96 cores, so its area
is paid 96 times. Release 1.0.1 fills a die of 34,952.6 um2, of which the
twelve SRAMs take 4,294 um2 and the standard cells 12,814 um2 at the
floorplan with scan. Release 1.1 keeps the function of 1.0.1 at every port
and in every cycle and aims at a die of at most 30,000 um2 at the same 48%.

Where the area goes
~~~~~~~~~~~~~~~~~~~

The figures below come from ``make area`` on the layout of release 1.0.1
(DEF sha256 3aa847ec) and from ``make synth-units`` on its RTL (commit
0f34e8a), which synthesizes every module on its own at medium effort.

.. list-table:: Standard cells of release 1.0.1 by class
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - class
     - floorplan (um2)
     - share
     - routed (um2)
     - routed cells
   * - scan flops
     - 3,831
     - 29.9%
     - 3,831
     - 10,510
   * - clock gates
     - 8
     - 0.1%
     - 8
     - 32
   * - logic
     - 8,171
     - 63.8%
     - 8,383
     - 66,404
   * - buffers and inverters
     - 656
     - 5.1%
     - 1,503
     - 24,269
   * - hold cells
     - 0
     -
     - 603
     - 9,727
   * - clock tree
     - 0
     -
     - 160
     - 873
   * - taps
     - 148
     - 1.2%
     - 148
     - 5,068
   * - total
     - 12,814
     -
     - 14,636
     - 116,883

.. list-table:: Units of release 1.0.1
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - unit
     - cells
     - area (um2)
     - of it registers (um2)
     - flops
   * - matrix
     - 46,859
     - 6,305
     - 1,567
     - 5,372
   * - cancel picker
     - 23,309
     - 2,538
     - 86
     - 294
   * - list banks (four)
     - 12,550
     - 1,752
     - 804
     - 2,752
   * - list walkers (two)
     - 3,319
     - 439
     - 136
     - 466
   * - list manager
     - 1,918
     - 244
     - 69
     - 236
   * - reissue path
     - 2,771
     - 411
     - 243
     - 833
   * - slot tracker
     - 1,655
     - 216
     - 111
     - 380
   * - BIST, ring node, synchronizers, top level
     - 1,253
     - 156
     - 50
     - 177
   * - SRAM wrappers (BIST multiplexers)
     - 784
     - 71
     - 0
     - 0

Registers are counted as plain flops (0.29 um2) in the synthesized units and
become scan flops (0.36 um2) at the floorplan. The matrix and the cancel
picker take 79% of the logic. The list manager holds a third of the flops.

Between the floorplan and the final layout the cells grow by 1,822 um2
(14%). Hold cells make a third of that. Of the 9,727 hold cells, 4,043 sit on
scan paths into the SI pins of the chains, 2,599 on paths from input ports,
and 3,085 on paths between registers through logic (netlist of the final
layout, traced from each hold cell to its first other load and back to its
source).

Least area of each function
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The least area that a unit's function needs is counted from the state
bits that the specification requires and the selections that it makes each
cycle, each selection counted in AND terms and mapped at 0.058 to 0.073 um2 a
term (the kit's AO222 and chained AO221 cells). Flops are counted at 0.29
um2 as in the unit synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 42 12 14 14

   * - unit
     - state and selections the function needs
     - flops
     - least area (um2)
     - 1.0.1 (um2)
   * - matrix
     - 128 rows of 12 slot bits and a 16-bit fill mask (the cancelled bit
       follows from the mask), 4-bit wake age, event, pickable and cancel
       bits, 516 bits of registered wakes and 112 of producer rows. About
       55,000 AND terms a cycle: the W0 gather (4 x 28 x 128), the W1
       inheritance (128 x 4 x 29), the responses of each row (128 x 124) and
       the next state of each row (about 128 x 76)
     - 5,110
     - 4,660 to 5,480
     - 6,305
   * - cancel picker
     - 550 bits of pick state, the round-robin start of each thread (2 x
       128) among them, and the registered thread of each entry (314 bits
       from release 1.4, whose start is a 7-bit row index with three flags
       per thread). Per thread
       the ages present (16 x 128 terms), the rows of the oldest and next
       age (512 four-bit compares), the counts below each row for two
       picks, by age and among the saturated rows, the index encoders and
       four 128 to 1 selections of the 16-bit fill mask (8,192 terms)
     - 550
     - 1,550
     - 2,538
   * - list banks (four)
     - each bank 350 bits of list pointers (16 fill lists with three
       pointers, the always-ready list with two, 7 bits each), 33 ready
       flags, a free map of entries 0 to 126 (entry 127 is free exactly
       when the free count exceeds the map and the entry on offer), the
       entry on offer and the free count,
       23 bits of park, release and credit state. A five-way write
       selection, four 17-way selections and the free search
     - 2,188
     - 1,540 to 1,580
     - 1,752
   * - list walkers (two)
     - 17 list pairs of 9-bit stamps (exact modulo-512 order over 222
       entries) and the walk state
     - 420
     - 350
     - 439
   * - list manager
     - 512 bits of park payload, 200 bits of pick pipeline, fill, release
       and error state
     - 756
     - 290
     - 244
   * - reissue path
     - per lane an offer and the two micro-ops behind it, 137 bits each
     - 835
     - 405
     - 411
   * - slot tracker
     - free slots, reserves, grants and the four-cycle shadow, stored
       encoded
     - 276
     - 180
     - 216

The list manager's least area lies above its 1.0.1 figure because release
1.1 moves the park payload registers into it from the banks. Over all units
the function needs 9,240 to 10,180 um2 at medium effort against 12,132 um2
in release 1.0.1. With scan flops, spare cells, taps and the SRAMs a netlist
at that bound would fill a die of 30,190 to 32,180 um2 at 48%, and its low
end needs every AND term mapped to the kit's cheapest cell.

Recoveries of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Each recovery keeps every port's behaviour in every cycle. Its saving is
from the unit synthesis at medium effort, and the last row from the flat
synthesis of ``make synth`` that the layout starts from.

.. list-table::
   :header-rows: 1
   :widths: 16 46 12 26

   * - unit
     - change
     - saving (um2)
     - risk
   * - cancel picker
     - The oldest and next age of each thread are found as 4-bit values
       from the ages present, and each row compares its own age with them,
       in place of a 16-way age decoder and 16-term filters per row and
       thread. The second index register loads only when a second pick
       exists, so it keeps its old value exactly.
     - 388
     - the picker stays the latest path, 4-bit ages and their complements
       reach all 128 rows
   * - cancel picker
     - The counts of set bits below each row are formed in groups of four
       rows and then across the 32 groups, in place of one prefix over
       128 rows.
     - 214
     - none seen, worst picker path 69 ps earlier by synthesis's estimate
   * - matrix
     - The row-group registers hold their values inverted, so the QN-only
       flops drive the gather, the picker and the cancel port without
       inverters.
     - 118, none in the flat synthesis
     - W1 paths into the row registers lose 11 to 62 ps of slack by the
       estimate, the cancel path keeps +205 ps
   * - matrix
     - The cancelled bit is not stored. A row becomes cancelled only with a
       fill ID (every miss response carries one) and loses both only at the
       pick clear, which clears the whole row, and fills never change a row,
       so it is cancelled exactly while its fill mask is not empty.
     - 47 (flat)
     - a 16-input OR before every use of the bit
   * - list manager and banks
     - Park payloads are registered once per lane in the list manager and
       selected by source at each bank's write port, and each reissue lane
       takes the banks' read data directly, in place of a payload register
       per bank and the walkers' offer multiplexer.
     - 85
     - each bank now receives 512 payload bits, more wiring in the list
       column
   * - list manager and banks
     - The transferred entries are registered once for all four banks.
     - 9
     - none
   * - list banks
     - The free map leaves out the entry on offer, so the free search
       needs no mask, and the search finds a group of eight entries first.
     - 53
     - a new path from the search to the map's decode (about -42 ps by
       the estimate, within the design's worst)
   * - reissue path
     - The two micro-ops behind each offer sit in two slots named by the
       older one's index, so the slots load only from the banks.
     - 20
     - one more reset flop per lane
   * - all
     - flat synthesis, high effort: 16,028 to 15,275 um2 with the SRAMs'
       4,128 um2 of Liberty area (their LEF outlines, which utilization
       counts, take 4,294 um2), 10,510 to 10,342 flops, worst estimated slack -276.5 to
       -241.2 ps
     - 753 (flat)
     -

The unit synthesis of the merged RTL (``make synth-units`` on commit
de9bf09) shows where the recoveries landed. Module borders keep logic
apart there, so the matrix reads larger than in release 1.0.1 while the flat
netlist is smaller.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - 1.0.1 (um2)
     - 1.1 (um2)
     - change
   * - matrix
     - 6,305
     - 6,440
     - +135
   * - cancel picker
     - 2,538
     - 1,918
     - -621
   * - list banks (four)
     - 1,752
     - 1,594
     - -158
   * - list walkers (two)
     - 439
     - 380
     - -59
   * - list manager
     - 244
     - 300
     - +56
   * - reissue path
     - 411
     - 408
     - -3
   * - slot tracker
     - 216
     - 218
     - +3
   * - all, the SRAMs' 4,128 um2 included
     - 16,260
     - 15,649
     - -611

The picker's function after both changes was proved equal to that of
release 1.0.1 by equivalence of the new RTL against a synthesis of the old
one, with the registers free (``make equivalence-release``).

Attempts at the 30,000 um2 outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - attempt
     - content
     - result
   * - logic of the units
     - the recoveries above, the same state and architecture
     - cells 11,900 to 11,147 um2 (6.3%), die about 34,000 um2
   * - synthesis settings, on the RTL of release 1.0.1
     - area goal, no timing bound at all, registers free to merge, inferred
       clock gates (212 gates over 1,318 bits)
     - at most 145 um2 (1.2%), the area floor of this RTL
   * - state and encoding
     - state that follows from other state or from the pipeline: the
       back-to-back registers of the matrix folded into W0 (132 flops),
       the cancelled bit, one-hot pick registers in place of the index
       decoders, encoded slot pipelines, list pointers behind clock gates
     - the cancelled bit kept (47 um2). The W0 fold cost 61 um2 and 29 ps
       of worst slack, the one-hot registers 161 um2. The rest is
       estimated at under 120 um2 together and puts W1 or the list column
       at risk.

The 30,000 um2 outline is missed. What limits it is the function itself.
At the least areas above the units need 9,240 to 10,180 um2 at medium
effort, and with scan flops, spare cells, taps and the SRAMs that fills a die
of 30,190 to 32,180 um2 at 48%. Release 1.1 goes on from the best netlist, and the
die area goal of 30,000 um2 stays open with its figure.

Outline of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The core fills the die, so at 48% the standard cells, taps, spare cells and
SRAMs may take 0.48 times the die. At 30,000 um2 that is 14,400 um2, and
without the SRAMs 10,106 um2. Taps scale with the rows (about 127 um2 on
that die) and the spare cells take about 1% of the standard cells (about
100 um2), which leaves about 9,880 um2 for the scan netlist against 12,666
um2 in release 1.0.1, a cut of 2,790 um2 or 22%. With a north edge *w* the
die is 1.5 *w*\ :sup:`2`, so 30,000 um2 gives about 141.4 by 212.1 um before
rounding to the grids.

The netlist of release 1.1 holds 11,901 um2 of standard cells with the scan
flops in, and 118 spare groups add 117 um2. The height steps by 2.16 um, the
least common multiple of a row pair and the M4 pitch that keeps the macro
rows' pins on tracks, and the width by the 0.054 um site, so the die area
moves in steps of about 1.9%. Of the two outlines next to 48%, 151.2 by
226.8 um (34,292 um2) gives 48.00% and 149.796 by 224.64 um (33,650.2 um2)
gives 48.89%, both within the outline rule of 47 to 49%. The outline is
frozen at the smaller one, west edge 1.4996 times the north edge, 3.7%
below release 1.0.1.

Input hold budgets
~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Every input
has a minimum budget of 0, so new data may appear at the moment the unit's
own registers are clocked, and each input path needs the hold time, the
register skew, the OCV of its clock branch and the 8 ps of uncertainty as
delay. In release 1.0.1 that took 2,599 hold cells (about 160 um2), about two
per input, and none of it counts at the floorplan.

A larger minimum could rest on a requirement on the neighbours. If the issue
queue's and the data cache's launching registers hang on the core's clock
tree no earlier than 15 ps before the unit's mean register arrival, and have
at least 25 ps of clock-to-output delay at FF (the kit's ``DFFHQNx1`` in RVT
gives 33.8 ps at the smallest load), the data cannot change before 10 ps
after that arrival. The specification's port budgets, however, set the
minimum input delay of every edge at 0, and sign-off holds the constraints
to it, so release 1.1 keeps 0. The integration notes give the 10 ps as
margin that the neighbours keep, not as a budget that the unit uses.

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

At the RTL freeze of release 1.0 (commit 470f4cd, ``SLOTS`` = 12) synthesis
gave 12,437 um2 of standard cells with the scan flops in, more than twice the
estimate, and the outline was frozen at 152.658 by 228.960 um (34,952.6
um2). Release 1.1 recovers 6.0% of the standard cells and freezes the outline
at 149.796 by 224.64 um (33,650.2 um2, west edge 1.4996 times the north
edge), which the floorplan fills to 48.89% with the spare cells (see
`Outline of release 1.1`_).
Release 1.3 derives the outline again from the 950 MHz grade's netlist:
151.2 by 226.8 um (34,292.2 um2), 47.57% with the spare cells (see `950 MHz
grade`_).
Release 1.4 returns to the outline fixed at the RTL freeze, 152.658 by
228.960 um (34,952.6 um2), the largest that the die area limit allows (see
`950 MHz grade`_).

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

Spare cells
~~~~~~~~~~~

Spare gate groups for metal-only changes stand on a regular grid over the
core, clear of the die edges, the macro pairs with their channels and halos,
and the M5 straps. Each group holds a ``NAND2x1``, ``NOR2x1``, ``INVx2``,
``BUFx2``, ``AOI21x1``, ``OAI21x1`` and ``SDFHx1`` with its own ``TIEHIx1``
and ``TIELOx1``. The NAND and AOI inputs are tied high and every other input
low, the flop's clock included, so no spare switches and none is clocked.
The number of groups is 1% of the standard-cell area at the floorplan with
scan, and the grid takes the pitch that comes nearest that number. The
groups are placed and fixed after the taps and before placement, are named
``spare_<n>_<cell>``, stay off the scan chains and count as cells in the
utilization. Their positions are written to the floorplan folder and listed
in the Novara-RPL integration notes.

Reissue lanes
~~~~~~~~~~~~~

Each reissue lane carries payloads from either thread, so at either end of
the west edge one of its two sources is the far macro row, a die height
away. Its outputs have the tighter budget (590 ps), so each lane's
registers, with the gates that feed only them, are fenced in a strip at the
west edge beside the lane's own pins: lane 0 at the north end and lane 1 at
the south end. In release 1.0.1 the reissue path sat in the south and lane
0's outputs crossed the die (mean wire 258 um at placement, 80 um with the
fence).

Placed units
~~~~~~~~~~~~

.. image:: images/floorplan_units.png
   :width: 560

The picture is generated by ``make picture-units`` from the routed DEF and
its netlist of the final layout. Registers carry their unit's hierarchical
name, and the unnamed logic takes the unit that most of its neighbours on
shared nets belong to, so unit boundaries are approximate. Pins are drawn
outside the edge, one lane per interface.

The wake and cancel pins fill the west edge from about 43 to 182 um, and the
matrix lies east of them, from about 10 to 130 um from the west edge and
from about 30 to 180 um up. The cancel picker sits inside the west part of
the matrix, about 20 to 45 um from the west edge and 95 to 125 um up,
beside the wake index and pick pins at 106 to 118 um. The four list banks
stand in a band under thread 0's macro row (60 to 125 um from the west edge,
180 to 205 um up) and in a column along the east edge from about 110 to 175
um up. The list manager's park payload registers sit at both ends of the
west edge, beside the payload pins of their lanes, and the reissue lanes in
their fences at the edge, lane 0 from about 185 to 224 um up and lane 1
from 0 to 40 um. The slot tracker lies south of the matrix, 25 to 60 um
from the west edge and 25 to 35 um up, next to the ``dc_`` pins at 1.6 to
46 um along the south edge, and the ring node and BIST control sit at the
west end of the north edge.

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

On the outline of release 1.1 the west edge (224.64 um) carries 1,647 pins,
7.3 per micron. M4 offers about 4,680 tracks along it at its 48 nm pitch and
M6 about 3,510 at 64 nm, so every second track of the two layers gives room
for about 4,090 pins. The densest band is the north part, about 395 pins in
38.6 um (10.2 per micron against 18.2 of room). The port budgets are given in the Novara-RPL integration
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
pad. On the outline of release 1.1 (149.796 by 224.64 um) a 3 by 5 array
lands on the die, seven VDD bumps and eight VSS, as on the outline of release
1.0.1. The rule that keeps this phase in all copies of the core is given in
the Novara-RPL integration notes, section Bumps. A core may also land on the
other phase, with VSS at the centre and eight VDD bumps to seven VSS, so the
drop is checked in both phases.

The grid is drawn from the outline by the floorplan script, with the same
layers, widths and pitches as in release 1.0.1: M5 and M6 straps at 5.4 um,
M7 at 10.8 um, M8 and M9 at 10 um, halved to 5 um over the matrix band (M8)
and over the west part of the die that holds the matrix (M9). The smaller
die keeps about the same cells per square micron, so the current density
under the straps and the drop are expected to stay near those of release
1.0.1, and sign-off measures both phases on the final layout.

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
950 MHz configuration in the release run of release 1.4 (run record
Release 1.4), scaled to 1.25 times virus power. The worst pins are
13.48 mV (2.14%) on VDD at the supply pins of ``u_payload_t0_odd_hi`` by
the north edge (121.4, 218.2 um) and 10.89 mV (1.73%) on VSS at those of
``u_payload_t1_even_hi`` by the south edge (81.7, 10.4 um). In the other
bump phase (``make ir-phase``) the worst are 1.74% on VDD and 2.10% on VSS.
Release 1.3.2, in the smaller outline, read 2.49% and 1.77% at 950 MHz.

Macro power is not taken from the kit's views. Each 128x64 macro counts as
2.0 mW and each 256x32 as 1.6 mW (estimates). The twelve macros draw
8 x 2.0 + 4 x 1.6 = 22.4 mW, about 36 mA at 0.63 V. Sign-off reads the macros
from a run-time copy of their Liberty without power groups, to count these
figures alone. The cell power comes from the virus run's activity and is
measured at sign-off.

Clock tree and scan
-------------------

The core tree is built from ``clk`` at the middle of the west edge. At SS it
aims at 30 ps of skew over every sink, the SRAM clock pins included, and
about 450 ps of insertion (estimate). With 5% derate early and late, the
unshared part of the tree costs about a tenth of its delay in the hold
margin of the macro inputs. The hold buffers in the channels are sized for
it. Skew and insertion are measured by ``make check-skew`` after the tree
and on the final layout.

The SRAM clock pins stay on the clock net while the tree is built, so the
tree builder balances them with the registers as ordinary sinks. Release
1.0.1 took them off the net, built the register tree and hung each SRAM on
it afterwards by a buffer tapped one to three levels above a leaf. The
levels lie about 40 ps apart, so an SRAM could sit up to 30 ps from the
registers' mean, and the final layout reached 35.5 ps among the registers
and 51.3 ps with the SRAM clock pins at SS. On the same placement the
builder gives 16.0 ps over all sinks after the tree, against 32.7 ps with
the taps (placement parasitics).

Routing the leaves widens the skew by about 20 ps, which a tighter bound on
the tree builder did not prevent (12.2 ps at a bound of 20 ps, 32.6 ps after
routing). After detailed routing the router's own tree repair therefore
evens the routed tree out at SS, rerouting and extracting each round. The
repair sees only the slow corner, and the gated branches scale differently
from the free ones at FF. With a bound of 25 ps the layout of the 950 MHz
grade reached 24.2 ps at SS and 32.2 ps at FF. With 18 ps the release
layout, built from a clean checkout, reaches 25.4 ps and 29.4 ps (``make
check-skew``), within the aim at both corners. A rebuild in the working
build that had read a stray constraint file from global routing on reached
19.5 ps and 30.9 ps. The final layout of release 1.1 reached 26.8 ps at SS and 23.5 ps at FF
with the bound of 25 ps.

``report_clock_skew -setup`` printed 234.2 ps at SS on the final layout of
release 1.0.1. That figure pairs a launching register,
``u_matrix.g_group[6].age_q[30]`` with its clock at 362.3 ps, with the clock
pin of the row-group clock gate ``u_matrix.g_group[6].u_gate`` at 123.0 ps,
less 5.1 ps of common path. ``make check-skew`` times the tree without
derates, so the common path is credited only with the spread of its early
and late arrivals, not with 10% of its delay. The gate's enable is timed
against its own clock pin, which stands at the head of the gated branch and
sees the whole branch below it as skew, so the figure is the skew of the
gating check on that enable and not a skew between two sinks of the tree.
The enable therefore has about 1,176 - 35 - 234 = 907 ps to arrive. ``make check-skew``
counts only register and SRAM clock pins. The gating checks are met by
sign-off's slack.

Clock gates are ``rpl_clock_gate`` instances on the wake and payload input
registers, the matrix row groups, the reissue registers, BIST and the ring
registers. Their test enable is ``scan_en``, which keeps all gated registers
clocked in ``shift``.

Full scan uses SDFH flops, which have only a QN output, so the data invert
at each flop along a chain. There are 16 chains, 15 in ``core_clk`` balanced
to within one flop and one in ``ring_clk``, stitched by location after global
placement. No chain ends on the first stage of a synchronizer. ``scan_en``
gets a separate buffer tree. After the tree each chain keeps its flops but
is ordered again, leaf group by leaf group along a path over the leaves'
centres and by place within a leaf, so that most shift paths join flops of
one clock leaf and need no hold cell. The chain record is written by that
step.

Release 1.2 change
------------------

This section records how release 1.2 was made. From release 1.3 on the
change is part of ``rtl/`` and ``tb/``, and the layout is built anew from
them (see `950 MHz grade`_).

Release 1.2 is a metal-only change to the routed database of release 1.1.
ERROR becomes write-one-to-clear and ID[11:8] reads the metal revision, 1
in this release. The behaviour is given in the Novara-RPL interface
specification (Register ring, Error clears). The RTL of release 1.1 stays
in ``rtl/``, and the change is a patch, ``eco/rtl.patch``, that ``make
eco-src`` applies to a copy in ``build/eco/src`` with the testbench patches
``eco/bench.patch`` (the ERROR and ID cases) and ``eco/bench_pick.patch``
(pick-order cases for two mutants). ``flow/eco_function.tcl`` makes the
change on the routed database with spare cells alone, so that every cell of
release 1.1 keeps its master and place and only M1 to M7 and their vias
change. The change has its own sign-off configuration,
``signoff/novara_rpl_eco.toml``, with the locked limits, a ``[frozen]``
table against release 1.1's DEF, the new crossing and the metal-only
targets. Its reference netlist is a synthesis of the changed RTL (``make
eco-synth``).

Logic
~~~~~

The ring node gathers the data bits [4:0] of each write to ERROR, outside
ring reset, in ``clear_pending``. In each copy cycle, the ring cycle in
which the node takes a status copy and raises ``status_ack`` outside ring
reset, ``clear_mask`` takes ``clear_pending`` and ``clear_pending`` restarts
with the bits of a write in that same cycle. ``clear_mask`` has no reset and
changes only in copy cycles. The core clears in its clear cycle, the one
core cycle in which it first sees the synchronized acknowledge with
``status_request`` still up, and a new error in that cycle sets its bit.
``clear_armed`` is cleared by the core reset and set by the first clear
cycle after it, so the first copy after a core reset clears nothing. Its
clears were written before or during the reset, or while reads still
returned the copy from before it, and the reset has cleared those bits. In
RTL terms:

.. code-block:: systemverilog

   assign clear = status_request && status_ack_synced && clear_armed;
   errors <= (errors & ~({5{clear}} & clear_mask)) | new_errors;

The mask cannot change while the core reads it, because the next copy
cycle follows a new request, which the core raises only after it has seen
the acknowledge fall. The read data of ID gains bit 8. Bits 11:9 stay 0 as
synthesized.

The change reads these nets of release 1.1, each found at the pin that
drives it: the request hit, which includes ``ring_in_valid``, the node match
and the request bit; the write bit of ``ring_in_flit[46]``'s port buffer;
the ERROR address decode; the ID read decode, which is the AND of the
request hit, a read, address 0 and the ring out of reset, and feeds
``ring_out_flit[30]`` in release 1.1; the QN of the ring reset flop, high
outside reset; the enable of the status copy's clock gate (copy cycle or
reset); the D and QN of ``status_ack``; the QN of ``status_request`` and of
the second stage of the acknowledge synchronizer in the core; the core
reset at the gates before the error register; the port buffers of
``ring_in_flit[4:0]``; and the D net and next-state gate of each register
it changes. Each error register's next state is ``~((QN & new_error_n) |
reset)``, an AOI21 or an AO21 behind an inverter. The change gives its A1
the register's QN or the clear instead of QN alone:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - net
     - gates
   * - ``clear_write``
     - NOR2(NAND2(hit, write), NAND2(ERROR decode, ring reset n))
   * - ``clear_copy``
     - INV(NAND2(D of ``status_ack``, its QN))
   * - D of ``clear_pending[i]``
     - OAI21(its QN, copy gate enable, NAND2(``clear_write``, data bit i))
   * - D of ``clear_mask[i]``
     - OAI21(its QN, ``clear_copy``, NAND2(``clear_copy``, ``clear_pending[i]``))
   * - ``clear_cycle``
     - NOR2(QN of ``status_request``, QN of the acknowledge synchronizer)
   * - D of ``clear_armed``
     - AOI21(its QN, INV(``clear_cycle``), core reset)
   * - ``clear``
     - NOR2(INV(``clear_cycle``), QN of ``clear_armed``)
   * - A1 of the gate before ``errors[i]``
     - INV(NOR2(QN of ``errors[i]``, NOR2(INV(``clear``), QN of ``clear_mask[i]``)))
   * - D of ``ring_out_flit[8]``
     - NAND2(INV(old D), NAND2(ID read decode, TIEHI))

The revision term is ORed into the next state of ``ring_out_flit[8]``, whose
old D already gives a write's data and a passing flit's bit, so it is 1 only
in the response to a read of this node's ID.

Spare cells
~~~~~~~~~~~

The change takes 65 cells of 11 spare groups (94, 95, 104 to 106 and 112 to
117), all within 60 um of the ring node and the error register in the
north-west corner. Each bit takes two groups: its pending flop in the row at
199 or 213 um and its mask flop, with the gates that clear the error bit, in
the row at 170 or 184 um beside the error register. The pairs of bits 1, 3
and 4 stand in one column, and those of bits 0 and 2 cross between the
columns at 23 and 28 um. The spare AOI21 and NOR2 of the five pending
groups carry the shared logic, as NAND2, NOR2 or inverters with an input on
the group's own tie cell, and group 114 holds ``clear_armed``. The table is
the listing that the ECO stage writes (``eco_cells.txt``). The longest link
of a cell is the distance from it to the nearest other pin of each net that
it joins, the longest of these.

.. list-table::
   :header-rows: 1
   :widths: 16 8 50 13 13

   * - spare cell
     - used as
     - output
     - place (um)
     - longest link (um)
   * - ``spare_116_aoi21``
     - NAND2
     - ``clear_hit_n``, from the request hit and the write bit
     - 29.4, 212.9
     - 17.6
   * - ``spare_115_aoi21``
     - NAND2
     - ``clear_live_n``, from the ERROR address decode and the ring reset flop's QN
     - 13.2, 212.9
     - 18.1
   * - ``spare_116_nor2``
     - NOR2
     - ``clear_write``
     - 28.5, 212.9
     - 15.3
   * - ``spare_113_aoi21``
     - NAND2
     - ``clear_copy_n``, from the D and QN of ``status_ack``
     - 24.5, 198.6
     - 17.3
   * - ``spare_113_nor2``
     - INV
     - ``clear_copy``
     - 23.6, 198.6
     - 18.9
   * - ``spare_105_buf``
     - BUF
     - ``clear_mask_clock``, the mask flops' ring clock
     - 29.0, 184.3
     - 17.6
   * - ``spare_113_nand2``
     - NAND2
     - ``clear_data_n_0``, from ``clear_write`` and ``ring_in_flit[0]``
     - 23.3, 198.6
     - 25.8
   * - ``spare_113_oai21``
     - OAI21
     - D of ``clear_pending[0]``
     - 24.9, 198.6
     - 11.3
   * - ``spare_113_sdfh``
     - SDFH
     - ``clear_pending[0]``
     - 25.8, 198.6
     - 11.3
   * - ``spare_113_inv``
     - INV
     - ``clear_pending[0]``, true polarity
     - 23.9, 198.6
     - 18.6
   * - ``spare_105_nand2``
     - NAND2
     - ``clear_mask_load_n_0``
     - 28.2, 184.3
     - 18.6
   * - ``spare_105_oai21``
     - OAI21
     - D of ``clear_mask[0]``
     - 29.8, 184.3
     - 1.6
   * - ``spare_105_sdfh``
     - SDFH
     - ``clear_mask[0]``
     - 30.7, 184.3
     - 10.8
   * - ``spare_112_nand2``
     - NAND2
     - ``clear_data_n_1``, from ``clear_write`` and ``ring_in_flit[1]``
     - 12.0, 198.6
     - 26.6
   * - ``spare_112_oai21``
     - OAI21
     - D of ``clear_pending[1]``
     - 13.6, 198.6
     - 11.3
   * - ``spare_112_sdfh``
     - SDFH
     - ``clear_pending[1]``
     - 14.5, 198.6
     - 14.3
   * - ``spare_112_inv``
     - INV
     - ``clear_pending[1]``, true polarity
     - 12.6, 198.6
     - 14.9
   * - ``spare_104_nand2``
     - NAND2
     - ``clear_mask_load_n_1``
     - 12.0, 184.3
     - 14.9
   * - ``spare_104_oai21``
     - OAI21
     - D of ``clear_mask[1]``
     - 13.6, 184.3
     - 1.6
   * - ``spare_104_sdfh``
     - SDFH
     - ``clear_mask[1]``
     - 14.5, 184.3
     - 14.3
   * - ``spare_116_nand2``
     - NAND2
     - ``clear_data_n_2``, from ``clear_write`` and ``ring_in_flit[2]``
     - 28.2, 212.9
     - 18.3
   * - ``spare_116_oai21``
     - OAI21
     - D of ``clear_pending[2]``
     - 29.8, 212.9
     - 5.9
   * - ``spare_116_sdfh``
     - SDFH
     - ``clear_pending[2]``
     - 30.7, 212.9
     - 10.7
   * - ``spare_116_inv``
     - INV
     - ``clear_pending[2]``, true polarity
     - 28.8, 212.9
     - 48.4
   * - ``spare_95_nand2``
     - NAND2
     - ``clear_mask_load_n_2``
     - 23.3, 170.0
     - 48.4
   * - ``spare_95_oai21``
     - OAI21
     - D of ``clear_mask[2]``
     - 24.9, 170.0
     - 1.6
   * - ``spare_95_sdfh``
     - SDFH
     - ``clear_mask[2]``
     - 25.8, 170.0
     - 17.0
   * - ``spare_117_nand2``
     - NAND2
     - ``clear_data_n_3``, from ``clear_write`` and ``ring_in_flit[3]``
     - 39.0, 212.9
     - 28.7
   * - ``spare_117_oai21``
     - OAI21
     - D of ``clear_pending[3]``
     - 40.6, 212.9
     - 10.8
   * - ``spare_117_sdfh``
     - SDFH
     - ``clear_pending[3]``
     - 41.5, 212.9
     - 10.8
   * - ``spare_117_inv``
     - INV
     - ``clear_pending[3]``, true polarity
     - 39.6, 212.9
     - 29.2
   * - ``spare_106_nand2``
     - NAND2
     - ``clear_mask_load_n_3``
     - 39.0, 184.3
     - 29.2
   * - ``spare_106_oai21``
     - OAI21
     - D of ``clear_mask[3]``
     - 40.6, 184.3
     - 1.6
   * - ``spare_106_sdfh``
     - SDFH
     - ``clear_mask[3]``
     - 41.5, 184.3
     - 28.6
   * - ``spare_115_nand2``
     - NAND2
     - ``clear_data_n_4``, from ``clear_write`` and ``ring_in_flit[4]``
     - 12.0, 212.9
     - 14.3
   * - ``spare_115_oai21``
     - OAI21
     - D of ``clear_pending[4]``
     - 13.6, 212.9
     - 7.8
   * - ``spare_115_sdfh``
     - SDFH
     - ``clear_pending[4]``
     - 14.5, 212.9
     - 23.7
   * - ``spare_115_inv``
     - INV
     - ``clear_pending[4]``, true polarity
     - 12.6, 212.9
     - 43.5
   * - ``spare_94_nand2``
     - NAND2
     - ``clear_mask_load_n_4``
     - 12.0, 170.0
     - 43.5
   * - ``spare_94_oai21``
     - OAI21
     - D of ``clear_mask[4]``
     - 13.6, 170.0
     - 1.6
   * - ``spare_94_sdfh``
     - SDFH
     - ``clear_mask[4]``
     - 14.5, 170.0
     - 11.3
   * - ``spare_112_nor2``
     - NOR2
     - ``clear_cycle``, from the QN of ``status_request`` and of the acknowledge synchronizer
     - 12.3, 198.6
     - 41.3
   * - ``spare_117_nor2``
     - INV
     - ``clear_cycle_n``
     - 39.3, 212.9
     - 41.3
   * - ``spare_114_aoi21``
     - AOI21
     - D of ``clear_armed``, with the core reset
     - 40.2, 198.6
     - 26.7
   * - ``spare_114_sdfh``
     - SDFH
     - ``clear_armed``
     - 41.5, 198.6
     - 55.9
   * - ``spare_114_nor2``
     - NOR2
     - ``clear``, from ``clear_cycle`` and ``clear_armed``
     - 39.3, 198.6
     - 0.9
   * - ``spare_114_inv``
     - INV
     - ``clear_n``
     - 39.6, 198.6
     - 14.6
   * - ``spare_105_nor2``
     - NOR2
     - ``errors_cleared_0``
     - 28.5, 184.3
     - 10.8
   * - ``spare_105_aoi21``
     - NOR2
     - ``errors_kept_0``
     - 29.4, 184.3
     - 6.4
   * - ``spare_105_inv``
     - INV
     - ``errors_dropped_0``, into A1 of the gate before ``errors[0]``
     - 28.8, 184.3
     - 7.9
   * - ``spare_104_nor2``
     - NOR2
     - ``errors_cleared_1``
     - 12.3, 184.3
     - 14.3
   * - ``spare_104_aoi21``
     - NOR2
     - ``errors_kept_1``
     - 13.2, 184.3
     - 5.5
   * - ``spare_104_inv``
     - INV
     - ``errors_dropped_1``, into A1 of the gate before ``errors[1]``
     - 12.6, 184.3
     - 4.4
   * - ``spare_95_nor2``
     - NOR2
     - ``errors_cleared_2``
     - 23.6, 170.0
     - 11.3
   * - ``spare_95_aoi21``
     - NOR2
     - ``errors_kept_2``
     - 24.5, 170.0
     - 15.4
   * - ``spare_95_inv``
     - INV
     - ``errors_dropped_2``, into A1 of the gate before ``errors[2]``
     - 23.9, 170.0
     - 16.6
   * - ``spare_106_nor2``
     - NOR2
     - ``errors_cleared_3``
     - 39.3, 184.3
     - 10.8
   * - ``spare_106_aoi21``
     - NOR2
     - ``errors_kept_3``
     - 40.2, 184.3
     - 12.4
   * - ``spare_106_inv``
     - INV
     - ``errors_dropped_3``, into A1 of the gate before ``errors[3]``
     - 39.6, 184.3
     - 12.4
   * - ``spare_94_nor2``
     - NOR2
     - ``errors_cleared_4``
     - 12.3, 170.0
     - 11.3
   * - ``spare_94_aoi21``
     - NOR2
     - ``errors_kept_4``
     - 13.2, 170.0
     - 18.8
   * - ``spare_94_inv``
     - INV
     - ``errors_dropped_4``, into A1 of the gate before ``errors[4]``
     - 12.6, 170.0
     - 18.8
   * - ``spare_117_aoi21``
     - NAND2
     - ``revision_read_n``, from the ID read decode and the group's TIEHI
     - 40.2, 212.9
     - 41.3
   * - ``spare_115_nor2``
     - INV
     - ``flit_8_old_n``, from the old D net of ``ring_out_flit[8]``
     - 12.3, 212.9
     - 15.2
   * - ``spare_112_aoi21``
     - NAND2
     - ``flit_8_next``, into D of ``ring_out_flit[8]``
     - 13.2, 198.6
     - 41.3

997 of the 1,062 spare cells are left, and 107 of the 118 groups are
untouched (``views/novara_rpl_spares.txt``).

Clock and scan
~~~~~~~~~~~~~~

The five pending flops hang on ``clknet_leaf_1_ring_clk``, the leaf of the
ring clock tree that clocks the ring node's handshake flops. The five mask
flops stand 30 to 45 um south of that leaf, so a spare buffer beside them
(``spare_105_buf``) drives their clock from the same leaf. The leaf then
drives 13 pins instead of 7. With all ten flops on the leaf, its slew
reached 43 ps at FF and the hold slack of the ring's handshake flops fell
from 13.6 to 7.8 ps, so the buffer is used. ``clear_armed`` hangs on the
core leaf of the acknowledge synchronizer, 20 um from its group.

The ten ring flops are stitched into chain 15, the ring chain, after
``status_ack`` and before ``status_copy[16]``, in the order of groups 116,
117, 106, 105, 95, 94, 104, 112, 113 and 115. Their scan enable is the net
that ``status_ack`` uses. Chain 15 grows from 78 to 88 flops.
``clear_armed`` joins chain 4, one of the core chains a flop shorter than
the others, between ``u_slot_tracker.response_fill[5]`` and ``[6]``, 40 um
away: the links nearer its group run between the matrix rows' gated clocks
or off a shallower leaf, and missed hold on the shift path by more than
20 ps. Chain 4 then holds 685 flops, like chains 0 to 3, and the other core
chains keep 684. ``make scan-sim`` on the changed netlist shifts through
every chain.

Crossing
~~~~~~~~

``clear_mask`` is a new crossing from ``ring_clk`` into the error register
on ``clk``. It is qualified data: the core reads it only in its clear cycle,
which follows from the acknowledge synchronizer, and the node holds it from
the copy cycle until the next. Sign-off lists it as a qualified crossing.
The constraint is the existing bound between the two clocks
(``set_max_delay 1176 -ignore_clock_latency`` with the hold check cut),
whose written reason covers every crossing that ends in a synchronizer or
in logic qualified by one, so the constraints are unchanged.

Timing
~~~~~~

Setup and hold of the new paths, by the flow's extracted timing of the
changed database, in ps. Mode ``shift`` gives the same hold figures and
setup slacks larger by the longer period:

====================================================  ========  =======  ========  =======
path, mode ``func``                                   setup SS  hold SS  setup FF  hold FF
====================================================  ========  =======  ========  =======
``ring_in_flit[4:0]`` to ``clear_pending``            1,371.1   34.5     1,686.1   11.5
``clear_pending`` to ``clear_mask`` (scan input)      3,828.6   37.8     3,903.5   15.0
``clear_mask`` to ``errors``, bound 1,176             862.3     cut      1,031.9   cut
core clear to ``errors``                              495.8     148.6    809.5     63.1
``clear_cycle`` to ``clear_armed``                    581.4     157.9    841.3     63.5
chain 4 into and out of ``clear_armed``               872.6     91.9     1,017.7   42.9
====================================================  ========  =======  ========  =======

The whole design, flow timing of the final database, in ps:

=======  ======  =====================  =====================
mode     corner  release 1.1            release 1.2
=======  ======  =====================  =====================
func     SS      setup 40.7, hold 41.6  setup 40.7, hold 34.5
func     FF      setup 263.1,           setup 263.4,
                 hold 13.6              hold 11.5
shift    SS      setup 968.7,           setup 862.3,
                 hold 41.6              hold 34.5
shift    FF      setup 1,081.4,         setup 1,031.9,
                 hold 13.6              hold 11.5
=======  ======  =====================  =====================

The worst hold of release 1.2 at both corners is the new input path from
``ring_in_flit[4]`` into ``clear_pending[4]``, whose flop stands next to the
port buffer. The lower shift setup is the new crossing in shift mode.

950 MHz grade
-------------

The 950 MHz grade runs ``clk`` at 1.052 ns in ``func`` with the same
function, cycle latencies, modes, scan, BIST, layers, IR limit and outline
rule as the 850 MHz part. Its port budgets keep their share of the period
(Novara-RPL interface specification, Speed grades). One routed database
serves both grades, so the flow targets 1.052 ns and meets the 850 MHz
constraints with the difference in hand. The flow reads
``constraints/func_950.sdc`` and ``constraints/shift_950.sdc``, and the 850
MHz part keeps ``constraints/func.sdc`` and ``constraints/shift.sdc``.

Budget of a core-clock path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register-to-register path at SS has the period less the setup
uncertainty and the skew between its two registers. The 5% late derate
applies to the launch clock and the data, and the 5% early derate to the
capture clock. The common part of the two clock paths is credited back, so
the clock derates cost 5% of the unshared part of each branch, about 250 ps
of the 370 ps of insertion.

==========================================  ===============  ===============
item                                        850 MHz          950 MHz
==========================================  ===============  ===============
period                                      1,176 ps         1,052 ps
setup uncertainty                           35 ps            35 ps
skew aim over every sink                    30 ps            30 ps
clock derates, two unshared branches        about 25 ps      about 25 ps
left for clock to Q, logic, wire, setup     about 1,086 ps   about 962 ps
same before the 5% late derate of the data  about 1,034 ps   about 916 ps
==========================================  ===============  ===============

Every register-to-register path loses the whole 124 ps of period. A port
path loses only the part of the period that stays inside the block, 58 to
75 ps.

Release 1.2 at 1.052 ns
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed layout, timed at SS with the grade's constraints and
the flow's extraction, misses setup by 83.3 ps on 363 endpoints (``make
grade-paths``, run record Release 1.2 timed at the 950 MHz grade).

=============================================  =====  ==========
unit of the endpoint                           count  worst (ps)
=============================================  =====  ==========
cancel picker                                  159    -83.3
matrix                                         121    -28.4
list manager, walkers and banks                39     -19.1
reissue path                                   5      -57.9
BIST                                           1      -13.8
payload and link macros                        38     -66.1
=============================================  =====  ==========

The picker's paths, 159 endpoints at ``pick_index`` and ``pick_clear``,
carry 905 to 925 ps of cells in 30 to 35 levels. They start at the matrix's
age and pickable registers and the picker's thread registers, gather the
ages present in each thread over 128 rows, find the oldest and next ages by
a prefix count, encode them, compare each row's age with both, count the
selected rows below each row and encode the pick. The capture registers sit
behind the picker's clock gate and are clocked 20 to 27 ps before the
launching registers. The matrix's failures are the W1 update of
``pickable_n`` and ``event_n`` (75 endpoints, -28.4 ps) and the W0 gather
from the wake indices at their 421 ps budget (30 endpoints, -21.6 ps). The
SRAM paths fail from the banks into the payload macros' write data (-66.1
ps, one hold cell of 155 ps on the path) and from the link macros through
the stamp adders into the reissue lanes (-57.9 ps).

The one-cycle path from the registered wake vectors and indices to the
cancel register keeps +54.9 ps at 1.052 ns in the same layout (689 ps of
cells in 13 levels and 62 ps of wire), so it stays one cycle. Its slack in
the new layout is reported by ``make grade-paths`` at both grades.

Attempts
~~~~~~~~

Synthesis and repair at 1.052 ns (layout L0). With the grade's constraints
in synthesis and in every repair, and the RTL of release 1.2 unchanged, the
layout reached -33.3 ps at global routing and +7.0 ps after the last repair
on the routed database (run record Layout of the 950 MHz grade). Synthesis
maps every path for the shorter period, and repair has the period to aim
at. The picker stayed the worst path.

Picker ages by row masks (layout L1). Each row decoded the ages older than
its own from its registered age. A row was of the oldest age when none of
those ages was present in its thread, and of the next age when one of them
was present but none of the ages present behind an older one. That takes
the encoding of the two ages and the compare of every row off the path.
The picker was proved equal to release 1.2's (``make equivalence-release
RELEASE_COMMIT=7ce564b``). Synthesis gave 554 um2 more cells, the outline
derived at 48% grew to 34,952.6 um2, the locked maximum, and the final slack
rose by only 6.1 ps (+13.1 ps), because the matrix's gated branches clocked
the launching age registers 31 ps later than the picker. The row masks were
therefore not kept.

Clock tree and scan order (layout L2). Each chain is ordered again after
the tree by clock leaf and then by place (see `Clock tree and scan`_), so
that a shift path between two flops of one leaf needs no hold cell. On L0's
netlist and placement the final layout then held 4,046 hold cells against
release 1.1's 6,737, 569 of them on scan paths against 3,426, and closed at
+5.5 ps of setup at SS and +16.4 ps of hold at FF by the flow's timing. L2
was then finished with the routed tree evened out to 18 ps instead of 25
ps (layout L3), which brought the core tree to 25.4 ps at SS and 29.4 ps at
FF, against 24.2 and 32.2 ps, and ended at +3.3 ps of setup at 1.052 ns and
+15.0 ps of hold by the flow's timing (clean build of commit 6e54414). L3
is the layout of both grades. The ring node's clear-mask registers now hang on the
ring's own tree, which spreads 4.2 ps at SS.

Outline. The outline is derived from the grade's netlist at 48%, with the
west edge 1.5 times the north edge, in steps of the placement grid (see
`Outline`_): 151.2 by 226.8 um (34,292.2 um2, 47.57% with taps and spare
cells), within the 34,953 um2 fixed at the RTL freeze of the 850 MHz part.

Release 1.3.1 keeps this outline and flow. Its repairs add the picker's
round-robin start (two masks of 128 rows), the count of saturated rows at
or after the start and the refill of every port, and synthesis gave 657 um2
more cells, so the floorplan now holds 50.12% (``make check-util``, which
allows 47 to 49%). Its picker path carries one more selection after release
1.3's, and the layout ends at +33.5 ps of setup at 1.052 ns and +16.1 ps of
hold by the flow's timing (run record Layout of release 1.3.1).

Release 1.4 holds the round-robin start as a row index, taken from the
pick's own index register in the cycle in which the pick is visible, which
saves 236 flops and the four row selections that loaded the masks (316.7
um2 at synthesis), and it returns to the outline fixed at the RTL freeze,
152.658 by 228.96 um. The floorplan holds 48.15% (``make check-util``).
Either change alone leaves it above 49% (49.07% and 49.18%). The setup
repair after the tree and on the routed database may spend more cell area
for slack (``tools/repair_settings.tcl``), while the repair on global
routes keeps its default, which holds the SLVT share at 24.33%. The layout
ends at +0.3 ps of setup at 1.052 ns and +16.2 ps of hold by the flow's
timing (run record Layout of release 1.4).

Threshold voltage. Repair may use SLVT cells up to the limit of 28% of
cells. The final layout of L3 held 20.53% (``make check-slvt``), against
17.74% in release 1.2, release 1.3.1's holds 24.97% and release 1.4's
24.33%.

Power and IR drop. The macros count their stated power at both grades, as
the limits give it. Release 1.2 drew 38.98 mW at the 850 MHz virus run, of
which 22.4 mW are the macros. At 1.052 ns the cells' 16.6 mW scale by
1.118, to about 41 mW in all. The worst drop sits in the matrix and is fed
mostly by cell current, so release 1.2's drops at 1.25 times virus power
(VDD 2.28%, VSS 1.97% in the other bump phase) scale by at most 1.118, to
2.55% and 2.20%, within the 3% limit. Both bump phases are measured on the
final layout at the grade's power.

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
       consecutive cycles with the reserve nearly empty, and a relink
       behind the parks of picks already shown
   * - ``+test=double_miss``
     - two misses on one micro-op, in one cycle and apart, a write-back,
       and refusals on both lanes relinked into one bank
   * - ``+test=slot_exhaust``
     - all loads missing, grants held to the slot count; all four grants
       after a core reset and after four loads with four free slots, and
       ``SLOTS`` / 8 loads a cycle from four ports that load whenever
       granted
   * - ``+test=fill_reuse``
     - fill ID reuse while the old generation drains
   * - ``+test=storage_full``
     - one bank filled to its last entry across many fill IDs, the last
       free entry of a bank taken in time, an entry at the saturated age
       picked within its round-robin bound under a stream of lower ones,
       both picks for every pair of oldest and next wake age, and the
       second pick below the round-robin start at every row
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
