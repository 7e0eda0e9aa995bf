Novara-RPL interface specification
==================================

The replay unit sits beside the issue queue of one two-thread core. It
records which scheduler entries were woken on the assumption that a load
hits, reports those entries as cancelled when the load misses, takes their
payloads into SRAM, and hands them back to the issue queue once every fill
they wait for has returned. This document specifies what is seen at the
ports and ring registers, cycle by cycle, fully enough to verify the unit
from. The plan (Novara-RPL design plan) derives the sizes, floorplan and
clocking.

This edition describes releases 1.3.1 and 1.3.2, which share one design
and layout, built in the two speed grades of release 1.3. Release 1.2, a metal-only change of release 1.1, touched the
ring registers alone: ERROR became write-one-to-clear, and ID carries the
metal revision so that software can tell the two dies apart. Text that
release 1.2 changed is marked "(changed in 1.2)". Release 1.3.1 changes the
refill of the load reserves, the order of picks at the saturated wake age
and the cycle of a relink, marked "(changed in 1.3.1)".

Conventions
-----------

Cycle *n* of a clock is the period that begins at its rising edge *n*. An
input "in cycle *n*" is sampled at the edge that ends cycle *n*. Every
output is driven from a register, so an output "in cycle *n*" was decided
in cycle *n* - 1. Multi-lane buses are packed, lane *k* of a W-bit field in
bits [W*k+W-1 : W*k]. Entry indices are 0 to 127. ``SLOTS`` is a parameter
of the top (12 to 20); this document holds for every legal value.

Sizes
-----

=========================  =====  ==========================================
item                       value  note
=========================  =====  ==========================================
scheduler entries          128    one matrix row each
load-shadow slots          SLOTS  one column each
fill IDs                   16     4-bit ``dc_*_fill_id``
threads                    2      lanes 0-1 of a pick are thread 0, 2-3 thread 1
issue ports                4      wake, load and response lanes
pick lanes                 4      at most two a thread, one a bank
reissue lanes              2      valid/ready/retry, either thread
payload banks              4      even and odd bank of each thread
entries a bank             128    111 usable, 17 reserved list tails
wake age                   4 bit  saturates at 15
park stamp                 9 bit  per list pair, compared modulo 512
=========================  =====  ==========================================

Ports
-----

All ports of the issue queue (``iq_``) are on the west edge, those of the
data cache (``dc_``) on the south edge, and the ring, scan and reset ports on
the north edge. The budgets of each speed grade are given in `Speed grades`_,
and the integration notes give each port's budget and what remains of the
cycle inside the block (Novara-RPL integration notes, Port budgets).

=====================  ===  =====  =========================================
port                   dir  width  meaning
=====================  ===  =====  =========================================
clk                    in   1      core clock, 850 or 950 MHz by grade
rst_n                  in   1      core reset, active low, asynchronous
ring_clk               in   1      ring clock, 250 MHz, asynchronous to clk
ring_rst_n             in   1      ring reset, active low, asynchronous
iq_wake_valid          in   4      issue port k issued a micro-op this cycle
iq_wake_index          in   4x7    entry of that micro-op
iq_wake_load           in   4      the micro-op is a load and takes a slot
iq_wake_vector         in   4x128  entries that the micro-op wakes
iq_entry_thread        in   128    owning thread of each allocated entry
iq_load_grant          out  4      port k may issue a load in the next cycle
iq_cancel_vector       out  128    entries newly cancelled
iq_pick_valid          out  4      a cancelled entry is picked on lane j
iq_pick_index          out  4x7    the picked entry
iq_payload_valid       in   4      payload of the pick two cycles earlier
iq_payload_index       in   4x7    entry of that payload
iq_payload_data        in   4x128  the payload
iq_reissue_valid       out  2      a parked micro-op is offered on lane l
iq_reissue_thread      out  2      its thread
iq_reissue_payload     out  2x128  its payload
iq_reissue_ready       in   2      the issue queue accepts lane l
iq_reissue_retry       in   2      the issue queue refuses lane l's offer
dc_resp_valid          in   4      response to the load of port k four
                                   cycles earlier
dc_resp_hit            in   4      the load hit
dc_resp_fill_id        in   4x4    fill ID of a miss
dc_fill_valid          in   2      a fill returns
dc_fill_id             in   2x4    its fill ID
ring_in_valid          in   1      a flit arrives
ring_in_flit           in   48     the flit
ring_out_valid         out  1      a flit leaves
ring_out_flit          out  48     the flit
scan_en                in   1      scan shift enable
scan_in                in   16     chain inputs
scan_out               out  16     chain outputs (low until chains are stitched)
=====================  ===  =====  =========================================

Clocks and resets
-----------------

Everything but the ring node runs on ``clk``. The ring node runs on
``ring_clk``. The two domains meet in handshakes through two-flop
synchronizers, and in held data that a synchronized handshake bit qualifies:
the core's status word, which the ring node copies, and the ring node's
clear mask, which the core applies to ERROR (see `Error clears`_, changed in
1.2). Each reset is synchronized by two flops on the ungated clock of its
domain and then applied synchronously to the control registers of the
domain. The synchronizers, the core's status word, the ring node's clear
mask (changed in 1.2) and data registers that are read only under a valid
bit keep their values through a reset. Every clock gate is enabled while its
domain is in reset.

Let edge *E* be the first rising edge of a domain's clock at which its reset
input is sampled high. The domain is in reset from the second edge at which
the reset is sampled low up to cycle *E*. The first cycle in which the
domain accepts transfers is cycle *E* + 1, and its outputs first leave their
reset values in cycle *E* + 2. The reset takes effect at the edge that ends
the first cycle in reset, so outputs hold their reset values from the second
cycle in reset through cycle *E* + 1, and the first cycle in reset still
delivers what the cycle before it decided. Each reset must be held low for at least four
rising edges of its own clock. Either reset may be applied while the other
domain runs, at any time, including in any cycle of a handshake between the
domains. After power-up the ring domain must have been in reset before the
core reset ends, because the core takes the ring's BIST request through a
synchronizer that the ring reset clears. An earlier core release can start
one BIST run from the ring's power-up state.

While the core domain is in reset, ``iq_load_grant``, ``iq_cancel_vector``,
``iq_pick_valid`` and ``iq_reissue_valid`` are 0, and ``iq_*`` and ``dc_*``
inputs are ignored. A core reset empties the matrix, frees every slot and
park entry, empties every list and clears the error and BIST status. Parked
micro-ops are lost, so the issue queue and data cache must be reset with
the unit. The ring keeps running, and reads of core status return the last
copied value until the copy after the reset arrives (see `Register ring`_).

While the ring domain is in reset, ``ring_out_valid`` is 0 and arriving
flits are dropped. A ring reset clears the ring node's registers and a start
request that the core has not yet taken. The core domain is not affected. A
BIST start request that the core has taken but not yet acknowledged to the
ring when the core reset begins may be executed once more after the core
leaves reset.

Speed grades
------------

The unit is built in two speed grades from one layout. They have the same
function, cycle latencies, modes, ring timing and scan shift, and differ only in
the period of ``clk`` in mode ``func``. A core-clock port budget is the
part of the cycle taken outside the block, counted from the mean clock
arrival at the block's registers. In the 950 MHz grade each budget keeps the
share of the period that it has at 850 MHz, rounded up to 0.1% and then to
the next picosecond.

=================================================  ========  ========  =====
ports                                              850 MHz   950 MHz   share
=================================================  ========  ========  =====
core clock period                                  1176 ps   1052 ps
``iq_wake_*`` (wake vectors and indices), in        470 ps    421 ps   40.0%
``iq_payload_*`` and other ``iq_`` inputs, in       530 ps    475 ps   45.1%
``iq_cancel_*``, out                                530 ps    475 ps   45.1%
``iq_reissue_*`` and other ``iq_`` outputs, out     590 ps    529 ps   50.2%
``dc_*``, in                                        640 ps    574 ps   54.5%
``scan_in``, ``scan_out`` of chains 0 to 14         588 ps    526 ps   50.0%
``ring_*`` and chain 15, on ``ring_clk``           2000 ps   2000 ps
crossings between the clocks, and the resets       1176 ps   1052 ps
=================================================  ========  ========  =====

The scan budgets in the table are those of mode ``func``. In mode
``shift`` both clocks run at 100 MHz in both grades, and every port but
``scan_en`` has half the shift period. ``scan_en`` is static in each mode (0
in ``func``, 1 in ``shift``), is not timed, and is changed only while both
clocks are stopped. Minimum input and output delays are 0 in both grades. The
bounds of `Error clears`_ that are counted in ring cycles hold in both
grades, and the figures in core cycles and nanoseconds are given there for
each grade.

Load grants and slots
---------------------

Each load holds one slot from its issue until its response has been
applied to the matrix. ``iq_load_grant[k]`` in cycle *n* allows port *k* to
issue one load in cycle *n* + 1. The issue queue registers the grant, so a
load in cycle *n* + 1 rests on the grant of cycle *n* alone. The unit keeps
up to two slots reserved for each port and asserts the grant in cycle *n*
only if, after taking the load of cycle *n* - 1 and the refill of that
cycle, its reserve holds one slot more than the grant of cycle *n* - 1 may
still use. Each cycle the refill gives one free slot to every port whose
reserve, after the load of the cycle, holds fewer than two. When fewer
slots are free than ports ask, the ports are served in turn, starting after
the last port served (changed in 1.3.1). A released slot can join a reserve at the end of the
cycle in which it is released. A port that issues a load
in every cycle therefore keeps its grant while free slots last. A slot serves at most one
load in eight cycles, so four ports sustain at most ``SLOTS`` / 8 loads a
cycle.

A slot is taken by a load in cycle *t* and released at the end of cycle
*t* + 6, after its column has been cleared in every row. A load with
``iq_wake_load`` set but no grant in the previous cycle is a protocol error.
It is recorded in the error register, gets no slot, and its wake is handled
as that of a non-load.

Wake, matrix and cancel
-----------------------

Each row of the matrix belongs to one scheduler entry and holds a slot bit
for each slot, a cancelled bit, a 16-bit fill mask and a wake age. A wake in
cycle *t* is applied in cycle *t* + 1 (W1), together with the responses of
cycle *t* - 1. In W1 each row *r* is updated in this order:

1. For every port *k* whose micro-op wakes *r*, the row takes in the
   producer's slot bits, cancelled bit and fill mask, as they were at the
   start of W1, and the producer's own slot if the producer is a load.
2. The slots of hits are cleared.
3. If the row holds the slot of a miss, it becomes cancelled and the fill
   IDs of every such miss are added to its fill mask.
4. The slots of misses are cleared.
5. A woken row's wake age becomes 0. Every other row's age increases by
   one, saturating at 15.

A row that becomes cancelled in W1 of cycle *x* is reported once, in
``iq_cancel_vector`` of cycle *x* + 1. A row that is already cancelled is
not reported again, although a later miss still adds to its fill mask. Two
ports waking one row in one cycle take in both producers. A producer that
issued after its own cancellation passes its cancelled bit on, so its
consumers are cancelled one cycle after its wake is applied.

A miss reported in cycle *u* cancels every row that holds its slot in W1 of
cycle *u* + 2, including rows woken in that cycle, and appears in
``iq_cancel_vector`` in cycle *u* + 3. An entry issued in cycle *t* can only
hold slots of loads issued in cycle *t* - 1 or earlier, so it is reported
cancelled no later than cycle *t* + 6. After cycle *t* + 6 the issue queue
can treat its issue as final.

Data cache
----------

``dc_resp_valid[k]`` must be 1 in cycle *t* + 4 exactly when port *k* issued
a granted load in cycle *t*. A response without such a load, or a load
without a response, is a protocol error. It is recorded, and the load's slot
is then released as on a hit. ``dc_resp_fill_id`` is read only on a miss.

A miss on fill ID *f* marks *f* outstanding when it is applied in W1, two
cycles after its response. Fill *f* is returned by ``dc_fill_valid[j]`` with
``dc_fill_id[j]`` = *f*, in the cycle after the last response that named it
or later. The unit registers a fill and checks it in the next cycle against
the fill table and against the misses applied in W1 of that cycle, so a fill
one cycle after its response finds the miss and is accepted. Several misses
may name one outstanding fill, and a fill in cycle *v* returns every miss
named by a response before *v*. The data cache may reuse ID *f* for a new
miss from the cycle in which fill *f* returns. A response in that cycle
starts a new generation of *f*, which waits for the next fill of *f*. Up to
two fills return a cycle, with different IDs.

A fill of an ID that is not outstanding, and a second fill of one ID in one
cycle, are protocol errors. They are recorded in the error register and
ignored. A fill in the same cycle as the first response that names its ID is
such an error, since that miss is not yet known to the unit. The ID then
becomes outstanding by the miss as usual, and its micro-ops wait for the
next fill of the ID.

Pick
----

An entry is pickable once it is cancelled, holds no slot bit, and neither
became cancelled nor gained a fill ID that its mask did not hold, by a miss
or by inheritance, in W1 of the last two cycles. The last rule makes sure that every wake which the issue queue
could still send for the entry, before it saw the cancellation, has been
applied.

Each cycle the picker takes up to two pickable entries of each thread, as
given by ``iq_entry_thread``, one into each bank of that thread. The
oldest wake age goes first, and among equal ages below 15 the lower index.
Entries at age 15 are taken in round robin by index: each thread starts
after the last entry that it picked at age 15 (at entry 0 after a core
reset), takes the entries at or above the start in index order and then
wraps to the lowest. A pickable entry at age 15 is therefore among the next
128 picks of its thread (changed in 1.3.1). A pick of thread 0 appears on lane 0 or 1, of
thread 1 on lane 2 or 3, and the lower lane of a thread always holds the
entry that comes first in this order. A single pick of a thread is on its
lower lane (0 or 2). A thread's banks are chosen
alternately. When the bank due for the next park is full, the pick goes into
the other bank and the alternation continues from there. An entry picked in cycle *p* (``iq_pick_valid[j]`` = 1 in cycle
*p*) has its row cleared at the end of cycle *p*, and is not picked again.

A bank accepts a park while its free entries, less the picks already made
into it and not yet written, number at least one, and no refused micro-op
waits to be relinked into it (see `Fill return and reissue`_). An entry
freed by a transfer in cycle *T* counts as free for picks shown from cycle
*T* + 3. A full bank stops picks into it only, and the entries wait in the
issue queue.

Because a consumer is woken after its producer's last wake, the producer
has the larger wake age, and is picked before or in the same cycle as the
consumer, on the lower lane. A cancelled entry is pickable at most eight
cycles after its last wake, so the order holds for every producer that is
picked within seven cycles of becoming pickable. Under a longer backlog
(more than about fourteen pickable entries of one thread, or a full bank)
saturated ages tie and are taken in round robin, and a consumer can then be
parked ahead of its producer.

A pickable entry can have any wake age from 0 to 15. A wake that brings no
slot and no fill ID, sent up to the cycle in which the entry's cancellation
appears, leaves it pickable at age 0 or 1.

Pick order is a performance rule only. The order in which parked micro-ops
come back is stated under `Fill return and reissue`_, and no correctness
rule of the issue queue rests on it.

Payload and park
----------------

For a pick on lane *j* in cycle *p*, the issue queue drives
``iq_payload_valid[j]`` = 1 with ``iq_payload_index[j]`` equal to the picked
entry and the payload in cycle *p* + 2. Any other payload transfer, or a
missing one, is a protocol error. The entry is then free in the issue queue.

The payload and its link record are written in cycle *p* + 3, so parks are
written in the order of their picks. The record
holds the next pointer, the fill mask and a park stamp, which counts the
writes into the list pair that the entry joins. The entry joins the list of the lowest fill ID in its
mask that is still outstanding, and that ID and every returned one are
dropped from the stored mask. With no outstanding fill it joins the bank's
always-ready list. A fill returned in cycle *v* counts as returned for parks
written in cycle *v* + 1 and later. An entry with a mask bit whose ID was
reused before the park waits for the new fill of that ID.

Each thread has a list per bank and fill ID and one always-ready list per
bank. Every list owns a reserved empty entry from reset, and a park writes
its payload into that entry and links it to a newly taken free entry, so
each park costs one write and one free entry.

Fill return and reissue
-----------------------

In the cycle after fill *f* returns, its lists in every bank are detached
for reissue and restart empty. Reissue walks a detached list one entry a
cycle per bank. An entry whose stored mask still names an outstanding fill
*g* is not sent but written back onto *g*'s list in the same bank, with *g*
dropped from its mask and a new park stamp. Each mask bit therefore delays
an entry at most once, and every list stays in stamp order.

A thread's two banks hold the two halves of each list pair (one fill ID, or
always-ready), and a walk takes one list pair at a time, both halves at
once. A walk covers exactly the entries that the pair holds when it starts.
Entries parked, written back or relinked onto the pair during the walk
belong to its next walk. The ready pairs of a thread are walked in round
robin, in the order fill ID 0 to 15 and then always-ready, starting after
the pair last walked. The thread sends the entries that a walk has read into the reissue
lanes, at most one from each bank a cycle, so up to two a cycle. It never
sends an entry ahead of an older one of the same list pair (lower stamp,
modulo 512) that its other bank has still to send or write back in the
walk. It sends one entry from each bank in one cycle only when their stamps
are consecutive, since the older one's bank could otherwise hold an entry
between them, and then the older goes into lane 0 and the other into
lane 1. A list pair holds at most 222
entries and the entries of one walk are consecutive writes into it, so the
comparison modulo 512 is exact. Whether a fill has returned is judged when
an entry is sent or written back: a fill returned in cycle *v* counts as
returned from cycle *v* + 1, as for parks, so a write-back that waits never
joins a list that was detached meanwhile. A bank does one access a cycle: park writes go first, then
relinks of refused micro-ops (below), then reissue reads and write-backs.

Each lane holds its offer and up to two micro-ops sent behind it, and offers
them in the order in which they were sent into it. A thread may send into a
lane only while the lane has room for one more, judged from what the lane
held at the start of the cycle: a lane with an offer and two micro-ops
behind it has no room, even in a cycle in which its offer is taken. When one thread has a walk
in progress and the other has none, the one sends two micro-ops when both
of its banks hold one ready to send and both lanes have room, the older into
lane 0. With one micro-op ready, or room in one lane only, it sends its
older micro-op into lane 0 if that has room, and otherwise into lane 1. When both threads have a walk in progress, each sends at most one
micro-op a cycle: lane 0 goes to the threads in turn, one cycle each, the
other thread takes lane 1, and a thread whose lane has no room waits.

``iq_reissue_valid[l]`` offers a micro-op with its thread and payload. In a
cycle in which the offer is valid, ``iq_reissue_ready[l]`` = 1 takes it (the
transfer), ``iq_reissue_retry[l]`` = 1 with ready = 0 refuses it, and both
at 0 leave it waiting: a valid offer stays unchanged until it is taken or
refused. Retry is ignored while ready is 1 or the offer is not valid. A
refused micro-op is not lost. It keeps its bank entry, and the lane that
offered it appends it to the tail of its bank's always-ready list, with a
new park stamp and an empty fill mask (every fill in its mask had returned
when it was sent), by one write of that bank. The payload is written from
the lane into the list's reserved tail entry, and the bank entry that held
the micro-op before it was sent, which stayed in use, becomes the new
reserved tail, so a refusal costs no free entry. After a refusal
in cycle *n* the lane offers nothing in cycle *n* + 1 and offers the next
micro-op behind the refused one no earlier than *n* + 2. While the refused
micro-op waits for its bank, picks shown from cycle *n* + 2 on avoid that
bank and go into the thread's other bank, so the thread is picked at most
one entry a cycle. The write takes place in cycle *n* + 1 to *n* + 5, once
the picks shown up to cycle *n* + 1 have been parked, and picks shown from
two cycles after the write may go into the bank again. When both lanes
refuse micro-ops of one bank in one cycle, lane 0's is written first and
lane 1's one cycle later, by cycle *n* + 6. The same holds when lane 0
refuses a micro-op of the bank in cycle *n* + 1 to *n* + 4 while lane 1's
refusal of cycle *n* waits (changed in 1.3.1). A relinked micro-op is then walked and offered again
like any other entry of the always-ready list, behind the entries already
on it. A micro-op can be refused any number of times.

Every parked micro-op is transferred exactly once, with its own payload and
thread, and never before every fill in its mask at pick time has returned.
A bank entry stays in use from the park until the transfer. Either lane
carries either thread, and one thread can have offers on both lanes at
once.

The order that the issue queue may rely on is this, and nothing more:

- within one lane, micro-ops are offered in the order in which they were
  sent into it;
- in each walk of a list pair, the thread sends that pair's entries in
  stamp order, and two sent in one cycle have the older in lane 0;
- so if the issue queue has held ``iq_reissue_ready`` at 1 on both lanes in
  every cycle since both lanes were last empty, the entries of one walk are
  transferred in stamp order, lane 0 before lane 1 in one cycle.

Transfers on different lanes can come in any order when one lane waits, a
refused micro-op comes back behind younger ones, and a micro-op written
back onto another list, or parked on the always-ready list after its
producer's fill returned, can pass its producer. In ordinary operation a
producer is picked before its consumer or in the same cycle on the lower
lane (see `Pick`_), and so parked with a lower stamp; the issue queue may
use this to avoid refusals, never to avoid a deadlock.

Without contention, a micro-op is first offered at most four cycles after
the later of its fill's return and its park write (fill in cycle *v*, offer
in cycle *v* + 4). Contention is any of these, in any cycle from the fill
or park write up to the offer: a park, relink, write-back or read of
another pair in the thread's banks, another walk of the thread in
progress, an entry in either lane, or a walk of the other thread.

One thread alone reissues two micro-ops a cycle when only it has a walk in
progress, the pair it walks alternates between its banks, both lanes hold
``iq_reissue_ready`` at 1 and nothing is parked, relinked, written back or
refused meanwhile. Refusals can leave a pair unevenly split between the
banks, because picks avoid a bank while a relink waits, and its walk then
sends one micro-op a cycle for the longer half.

When two micro-ops are relinked into one thread's always-ready lists in one
cycle, the even bank's takes the lower stamp, whatever their ages. This is
a performance rule only: the younger can come back first and be refused
again.

Requests on one resource
------------------------

=================  =========================================  ================================================
resource           requests in one cycle                      outcome
=================  =========================================  ================================================
row                wakes from several ports                   all producers are taken in
row                wake and a miss on an inherited slot       cancelled in that cycle
row                wake and hit on an inherited slot          slot bit cleared in that cycle
row                pick clear and a wake                      not allowed; the clear wins
row                a miss on a row already cancelled          mask grows, no second report
slot               release and new reservation                a released slot is reserved from the next cycle
bank               park write and reissue read                write first, the read waits
bank               park write and write-back                  write first, the write-back waits
bank               park write and relink of a refused op      park first; picks avoid the bank from cycle n + 2,
                                                              the relink is written by cycle n + 5
bank               relink and reissue read or write-back      relink first, the read or write-back waits
list               park and detach of its fill                fills of cycle v detach before parks of v + 1
fill ID            its fill returns and a new miss names it   new outstanding generation
fill ID            two fills of one ID                        the second is ignored and recorded
fill ID            a miss and the fill of its ID one cycle    the fill returns that miss
                   later
fill ID            a first miss and the fill of its ID in     the fill is ignored and recorded, the miss waits
                   one cycle                                  for the next fill
reissue lanes      both threads have a walk in progress       one micro-op a thread, lane 0 taken in turn
reissue lanes      both lanes refuse micro-ops of one bank    lane 0's is relinked first, lane 1's a cycle later,
                                                              by cycle n + 6
reissue lane       ready and retry both 1                     the offer is taken, retry is ignored
list pair          relink and park into one thread's two      both written; the park takes the lower stamp
                   always-ready lists in one cycle
list pair          relinks from both banks in one cycle       the even bank's takes the lower stamp
list               refusal of the last parked micro-op of a   relinked and offered again; no free entry needed
                   thread
list               refusal in the cycle a fill returns        relinked on the always-ready list; the detached
                                                              lists and the always-ready pair are walked in turn
=================  =========================================  ================================================

Obligations of the issue queue
------------------------------

The issue queue must:

- issue a load on port *k* only in the cycle after ``iq_load_grant[k]``;
- stop issuing an entry from the cycle after its cancellation appears,
  and leave it out of every wake vector from that cycle until its payload
  has been transferred and the entry is allocated again;
- transfer the payload of a pick exactly two cycles after it, on the
  pick's lane;
- hold ``iq_entry_thread[e]`` steady while entry *e* is allocated;
- keep at least two entries a thread free for reissue, and take an offered
  micro-op into them only if it can issue. A micro-op can issue when each
  source operand is written or its producer sits in a reserved entry
  itself, from the cycle after that producer was taken. A producer in an
  ordinary entry does not count, even if it has issued, because it can
  still be cancelled and parked behind its consumers. Any other offered
  micro-op is refused with ``iq_reissue_retry``, or taken into an ordinary
  entry;
- answer every valid offer within 32 cycles, by taking or refusing it, and
  never refuse one that can issue while the thread has a reserved entry
  free. An offer held unanswered also holds the micro-ops behind it in its
  lane, of either thread;
- rely on no reissue order for correctness (see `Fill return and reissue`_);
- count a reissued micro-op's source operands as ready only once each
  producer has written its result, since a wake that reached the entry
  after its cancellation is lost.

Register ring
-------------

A flit is {response, write, node[5:0], register[7:0], data[31:0]}, bit 47
first. Every flit that arrives in a ring cycle leaves in the next. A request
(response = 0) whose node equals the top's parameter ``NODE_ID`` is
answered in place: it leaves with response = 1 and, for a read, the
register's value in data. Every other flit passes unchanged.

=======  ===========  ====  =====================================================
address  name         type  content
=======  ===========  ====  =====================================================
0x00     ID           RO    [31:24] 0x52, [23:16] SLOTS, [11:8] metal revision,
                            [5:0] NODE_ID. The revision reads 1 from release
                            1.2 on and 0 in release 1.1 (changed in 1.2)
0x01     BIST_CTRL    RW    write bit 0 = 1 requests a BIST run. Bit 0 reads 1
                            until the core has taken the request. A request
                            that the core takes while a run is busy starts no
                            further run
0x02     BIST_STATUS  RO    [0] busy, [1] done since reset, [2] fail,
                            [27:16] failing macro
0x03     ERROR        W1C   sticky until cleared by a write of 1 to the bit
                            (see `Error clears`_) or by a core reset:
                            [0] response, [1] payload, [2] fill, [3] list,
                            [4] load without grant (changed in 1.2, read-only
                            and cleared by a core reset alone before). The
                            list bit is an internal check that no input
                            sequence sets in a working unit
=======  ===========  ====  =====================================================

Other addresses read 0 and ignore writes. A write's response carries the
written data. BIST_STATUS and ERROR are copies of core registers, renewed
by a handshake every sixth ring cycle outside resets (see `Error clears`_;
changed in 1.2, where the earlier edition gave a bound of 16 ring cycles). Macro bit *i* of the failing
set counts t0 even lo, t0 even hi, t0 odd lo, t0 odd hi, t0 even link,
t0 odd link, and then the same for thread 1.

Error clears
------------

(Changed in 1.2.) A ring write to ERROR addressed to this node clears every
bit written as 1 and leaves the others. Its response carries the written
data, as for every write. A write to ERROR for another node, and a response
flit, pass unchanged and clear nothing. A clear reaches the core register
through the status handshake that renews the copies, so its timing follows
from that handshake and from the clock periods (core 1.176 ns, or 1.052 ns
in the 950 MHz grade, and ring 4.0 ns).

The core loads a new status word and raises its request at the end of the
same core cycle. The ring node sees the request through a two-flop
synchronizer, which samples it at the first ring edge after it rises and
shows it from the next. In the first ring cycle in which the ring node sees
the request with its acknowledge low, the copy cycle, it takes the word into
its copies, takes the clears written so far, and raises its acknowledge at
the end of the cycle. The core sees the acknowledge through a two-flop
synchronizer in the same way, so the core cycle in which it first sees it,
the clear cycle, begins one to two core periods (1.176 to 2.352 ns, or 1.052 to 2.104 ns) after
the ring edge that ends the copy cycle. At the end of the clear cycle the
core applies the clear and drops its request. The core leaves the request
low until it sees the acknowledge low again, and then loads the next word.
Each response of the core to a change of the acknowledge is made within
three core periods (3.528 ns, or 3.156 ns), which is less than one ring period, so it is
made within the ring cycle in which the acknowledge changed. This holds
while the two crossings of the loop, ``status_ack`` to the core's first
synchronizer stage and ``status_request`` to the ring node's, take no more
than 0.472 ns together (4.0 ns less three core periods of 1.176 ns), clock to
output and setup included. The constraints of both grades bound each
crossing to 195 ps, so that with 35 ps of clock uncertainty on each the loop
fits with 12 ps to spare. This fixes the
cycle of every step for a copy in ring cycle *k*:

==============  ===========================================================
ring cycle      step
==============  ===========================================================
*k*             copy cycle: the copies and the clears are taken, the
                acknowledge rises at the end
*k* + 1         clear cycle, in which the core clears the register, and the
                core drops its request
*k* + 3         the ring node sees the request low and drops its
                acknowledge at the end
*k* + 4         the core sees the acknowledge low, loads the next word and
                raises its request
*k* + 6         next copy cycle
*k* + 7         first cycle whose reads return the copy of *k* + 6
==============  ===========================================================

Outside resets the ring node therefore takes a copy in every sixth ring
cycle, and a read in ring cycle *r* returns the copy of the last copy cycle
before *r*.

A write in ring cycle *w* is carried by the first copy cycle after *w*, so
*k* lies between *w* + 1 and *w* + 6, and a write in a copy cycle goes to
the next one. The core register is then cleared within ring cycle *k* + 1,
two to seven ring cycles after the write's cycle. The copy that the ring
node takes in cycle *k* was loaded before the clear, and the first copy that
shows the clear is the one of cycle *k* + 6, so the first read that shows it
is in ring cycle *k* + 7, six ring cycles after the register is cleared. A
read in ring cycle *w* + 7 or earlier never shows the clear, and a read in
*w* + 13 or later always does.

Writes to ERROR between two copy cycles are merged: the ring node ORs their
data and the next copy cycle carries every bit written as 1, so no clear is
lost. A write made while an earlier clear is between its copy cycle and its
clear cycle waits for the next copy cycle.

The clear acts on the register as it stands in the clear cycle. Errors that
the core records before the clear cycle are cleared with their bit, even
when they were recorded after the write. An error recorded in the clear
cycle wins, and its bit stays set, as does every bit recorded later. For
this rule, an error whose cause is in core cycle *n* is recorded in cycle
*n* + 1 for a load without a grant, a payload transfer without a pick, a
payload missing in cycle *n* or one with the wrong index, and the list
check (two picks of one thread into one bank in cycle *n*, or a park in
cycle *n* that finds no free entry), and in cycle *n* + 2 for a response
without a load, a response missing in cycle *n*, a fill of an ID that is not
outstanding and a second fill of one ID.

A core reset clears every bit of the register, and a ring reset drops the
writes that the ring node has not yet copied. The first copy of a request
that the core raises after a core reset clears nothing, whatever it carries
(changed in 1.2 against the first edition of this section). A copy that the
ring node still takes of a request raised before the reset is lost, as the
table below gives. The clears of the first copy after the reset were
written before or during the reset, or while reads still returned the copy
from before the reset, so they refer to bits that the reset has cleared. A
write to ERROR while the core domain is in reset is answered on the ring
and clears nothing, and a write in the first copy cycle after the reset
goes to the next copy and acts as usual. What each reset does to a clear
depends on how far the clear has gone when the reset begins, the reset
beginning with the first cycle of its domain in reset:

===========================  ===================  ===================  ===============
reset begins                 core reset           ring reset           both resets
===========================  ===================  ===================  ===============
in or before the cycle that  the clear is lost    the clear is         the clear is
would be the copy cycle                           dropped              lost
after the copy cycle, up to  the clear is lost    the clear is         the clear is
the clear cycle                                   applied in the       lost
                                                  clear cycle
after the clear cycle        the clear has been   the clear has been   the clear has
                             applied              applied              been applied
===========================  ===================  ===================  ===============

The ring node takes no copy in a cycle in which the ring domain is in reset,
so a ring reset whose first cycle would be the copy cycle drops the clear.
After a core reset begins, the ring node can still take the copy of cycle
*k*, and does so when the request is still up at the ring edge that begins
cycle *k* - 1, that is when the first core cycle in reset ends after that
edge. The clear is then lost. A clear lost to a core reset only concerns
bits that the core reset clears anyway. The core raises its first request
after a reset at the end of core cycle *E* + 16, *E* being its last cycle in
reset, and the clear cycle of that first copy, in core cycle *E* + 25 to
*E* + 29 (*E* + 26 to *E* + 30 in the 950 MHz grade) while the ring domain
runs, clears nothing. A ring reset that lasts
past *E* delays that copy to the first copy cycle after the ring reset. A write in a ring cycle after that first copy
cycle acts as usual, so every error recorded after a core reset can be
cleared by a write made once the copy that shows it can be read. After a
ring reset alone, the ring node takes its first copy in its first cycle out
of reset, because the synchronizers keep their values through the reset,
ERROR reads 0 until that copy arrives, and the copies then follow every
sixth ring cycle again.

A clear that the ring node has copied is applied even when a ring reset
follows, because the acknowledge stays up for at least one ring cycle
(4.0 ns), which the core's synchronizer always samples, and because the
ring node keeps the copied clear until its next copy cycle. The stated
minimum reset lengths are enough for clears. The ring node's acknowledge of
a request that a core reset dropped ends at most three ring cycles
(12.0 ns) after the request falls, and the core sees it low at most
14.4 ns after the fall (14.1 ns in the 950 MHz grade). The core's first
request after a reset of four cycles is decided 18 core periods (21.2 ns, or
18.9 ns) after the fall, so it can never
meet an old acknowledge. A ring reset of four cycles lets the core raise its
request and the ring node see it before the reset ends.

A write to ERROR during a BIST run clears as at any other time, since the
status handshake goes on during the run.

Memory BIST
-----------

A BIST request stops load grants. Once no slot is in use, no row is
cancelled and nothing is picked, parked, offered, queued in a reissue lane
or waiting to be relinked, the run starts: picks
and reissue stop and March C- runs on all twelve macros at once, with all
zeros and all ones, over addresses 0 to 255 (0 to 127 for payload macros).
When it ends, every list is reset to empty and grants resume. A run takes
about 2,600 core cycles. Any read that differs from the expected value
sets fail and the macro's bit.
