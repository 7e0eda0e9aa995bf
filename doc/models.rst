Replay protocol models
======================

The replay rules of the Novara-RPL interface specification are checked by
two explicit-state Murphi models, run by rumur. The message model follows
every message between the issue queue, the data cache and the replay unit.
The pipeline model steps the matrix and slot tracker one clock edge at a
time. Both are kept at the smallest size at which requests collide. Their
sources, and the script that runs them, are in ``model/``.

Message model
-------------

The model holds three micro-ops of one thread, two loads and two fill IDs.
The issue queue issues, stops and reissues micro-ops. The data cache answers
each load with a hit or a miss and returns fills, and it may name a fill ID
that is still outstanding or reuse one that has returned. The replay unit
keeps a matrix row for each micro-op, two banks with the per-fill and
always-ready lists of the specification (write-ahead tails, park stamps and
stored fill masks), the detached lists, and two reissue lanes. A message
that reaches a state that does not expect it stops the run with an error.

The issue queue is modelled full. Its ordinary entries are held by younger
micro-ops that wait for the three modelled ones, so a reissued micro-op can
only enter one of the two reserved entries. The queue takes an offer into
the reserve only if the reserve has a free entry and every producer of the
micro-op has written its result or sits in the reserve itself. Any other
offer is refused with retry. The unit then relinks the refused micro-op at
the tail of its bank's always-ready list with a new park stamp, writing its
payload into the list's reserved tail and making the entry that held it the
new tail. The relink waits for the parks of picks already made into the
bank, and the bank takes no pick until the relink is written. The relinked
micro-op is walked and offered again like any other entry. A bank entry stays
in use from the park until the transfer, and one thread can have offers on
both lanes.

All dependency graphs of the three micro-ops on the two loads are explored.
This size is where requests first collide. Two consumers take both lanes or
the reserve of two while their producer is parked. A mask with two fills is
relinked from one list to the other. A fill ID is shared by two misses or
reused after its fill. A list pair is split across two banks. Each bank has
two spare entries besides its three list tails. A second run has one spare
entry per bank, so that a full bank stops picks.

The model keeps no cycles. A wake is applied before its consumer can issue,
parks are written in the order of their picks, and a response that names a
reused fill ID is applied after that ID's previous fill. A fill is applied
after every response that named its generation (rule M-1). The wake age is
replaced by the order it gives. A producer that woke a consumer is picked
first unless their ages tie, and ties are allowed. Entry numbers carry no
meaning, so each bank is renumbered in list order after every change, which
keeps equal states from being counted twice.

Pipeline model
--------------

The pipeline model has three rows, two slots, two issue ports, two fill IDs
and one thread, with the full four-bit wake age. A cycle takes three rule
firings. The first two choose the inputs of the two issue ports, and the third
is the clock edge, with the inputs of the data cache. The edge performs W1
with the row update steps of the specification in order, loads the cancel
register from it and clears the row of the pick shown in that cycle after W1.
It also decides the next pick from the registered rows and settle counts,
moves each load through its shadow from issue to W1 of cycle t+6, checks the
fill registered from the previous cycle against the fill table and the misses
of this W1, clears the fill's ID, and refills the per-port slot reserves and
grants. The issue queue registers the grant and issues, wakes and stops
entries as its obligations allow. The data cache answers each load four cycles
after its issue and returns a fill from the cycle after the last response that
names its ID. A ghost record of the load values each entry consumed, taken
when its producer issued, shows which entries must be cancelled.

Three rows are the smallest set that holds a load, a producer and a
consumer. Two ports with a reserve of up to two slots each contend for two
slots, and two fill IDs let a cancelled row take a second fill.

Properties
----------

========================================================  =========  =======================================
property                                                  model      checked as
========================================================  =========  =======================================
each micro-op is picked and parked once                   message    pick and park only from the states
                                                                     before them, and a pick must find the
                                                                     entry stopped
each parked micro-op is held by exactly one entry         message    every entry that holds a micro-op is the
                                                                     one its record names, and each bank
                                                                     holds its list tails and its parks
each parked micro-op is reissued exactly once             message    transfer only from a lane offer of a
                                                                     parked micro-op, and no deadlock
no reissue before every fill in the mask at pick          message    generation of each mask bit against the
                                                                     fills returned
every list stays linked and in stamp order                message    walk of each list and detached list
each walk sends a list pair in stamp order                message    stamps of parked micro-ops at each send
producer sent before consumer where promised              message    consumer sent while a producer that
                                                                     woke it waits in the same list pair
no deadlock                                               message    a state with no change but waiting
every micro-op is reissued and the queue drains           message    liveness: from every reachable state,
                                                                     one with every micro-op done
no message in a state that does not expect it             message    cancel, pick, payload, wake and fill
no two loads in flight share a slot                       pipeline   a granted load must find a reserved slot
a freed slot's column is clear in every row               pipeline   at release, at reuse, and in every state
every entry holding a missed load's slot is cancelled     pipeline   the ghost record against the cancelled
within three cycles of the miss                                      bit after each W1
each cancellation is reported once                        pipeline   a report of an entry already stopped
a pick never clears a row that a legal wake can reach     pipeline   a wake that reaches a picked row, and a
                                                                     row that is not clean when the entry
                                                                     leaves the queue
a legal fill finds its ID outstanding                     both       fill against the fill table, and in
                                                                     the pipeline model against the misses
                                                                     of its W1 as well
a fill clears the generation it returns                   pipeline   an outstanding ID is busy in the data
                                                                     cache or has its fill registered
========================================================  =========  =======================================

The pipeline model also checks the timing of final issue. An entry issued in
cycle t must have a clean row at the end of cycle t+6, when the issue queue
treats the issue as final and reuses the entry.

Results
-------

``make model`` runs the models with four threads and a five-minute limit
for each run.

==============================  ==========  ===========  ======  =========
run                             states      rules fired  time    result
==============================  ==========  ===========  ======  =========
message, two spare entries      15,754,805  41,971,584   261 s   no error
message, one spare entry        9,004,475   24,399,687   121 s   no error
message, progress graphs        357,186     964,049      31 s    no error
pipeline                        5,078,628   9,219,751    41 s    no error
==============================  ==========  ===========  ======  =========

The message runs are unchanged from release 1.0. With three threads the
first of them took 300 s or more on this host, also on a quiet machine, and
was stopped by the limit, so ``make model`` now uses four threads. The whole
target, with 26 runs, took 698 s of runs.

The liveness property is checked in the progress run only, on the four
graphs in which P reads load A and C1 and C2 read P and one load each. Its
pass over the seen states proves only about a thousand states a second on
the whole message model, so the two runs over every graph leave it out and
check deadlock alone. A run by hand over every graph in which C1 and C2 read
P (48 start states, 2,978,178 states) passed the liveness check in 226 s.

The whole target, with translation, compilation and the runs below, takes
about twelve minutes. Each of the following runs must stop with the given
error. The first eight take a rule of the next section back out of the
model, let the data cache break it, or leave out the refusal. The next three
check an order that the specification does not promise. The rest put a fault
into the design, so that every check is seen to fail.

========================  ===========================================  =====================================================
run                       change                                       error
========================  ===========================================  =====================================================
fill_early                fill overtakes the response that names it    fill of an ID that is not outstanding
pipeline_fill_gap         fill checked without the misses of its W1    a fill finds its ID not outstanding
pipeline_fill_same_cycle  fill with the response that first names it   a fill finds its ID not outstanding
reserve_deadlock          M-2 taken out                                deadlock
no_retry                  no refusal, the queue waits on its offers    deadlock
reserve_held              M-9 taken out, no deadlock detection         liveness property "every micro-op issues and the
                                                                       queue drains" violated
reserve_two_fills         M-2 taken out, fill 0 outstanding            producer parked behind its consumers
offer_order               send ignores the other bank's older entry    sent ahead of an older micro-op of its list pair
always_ready              order checked across list pairs              consumer sent ahead of its producer
age_tie                   order checked after an age tie               consumer sent ahead of its producer
relink_stamp              order checked after a write-back             consumer sent ahead of its producer
data_early                read ignores the stored mask                 reissued before a fill in its mask returned
detach_keeps_list         detach does not restart the list             a list is broken or out of stamp order
write_back_stamp          every park takes the oldest stamp            a list is broken or out of stamp order
take_keeps_entry          transfer does not free the entry             a parked micro-op is not held by exactly one entry
pick_unseen               pick before the queue saw the cancel         pick of an entry that the queue has not stopped
pipeline_settle           no settle wait                               wake reaches a picked row
pipeline_grant            grant with one reserved slot                 a granted load finds no reserved slot
pipeline_order            miss select before inheritance               an entry that consumed a missed load is not cancelled
pipeline_twice            miss reports cancelled rows again            a cancellation is reported twice
pipeline_column           missed columns not cleared                   a slot is freed while a row still holds its column
pipeline_fill_keeps_id    a miss of the fill's W1 marks its ID again   the fill table holds an ID that has returned
========================  ===========================================  =====================================================

Rules
-----

The models added the following rules to the specification. A rule that has
a directed test names it in ``tests/cases/``.

**M-1. A fill is accepted from the cycle after the last response that names
its ID.** A response in cycle u marks its fill ID outstanding only in W1 of
cycle u+2. A fill returned in cycle u+1 is registered and checked in cycle u+2
against the fill table and the misses of that W1, so the miss is counted first
and the fill is accepted. The fill then clears the ID although that W1 marks
it. A fill in cycle v returns the generation named by the responses before v,
and a response in cycle v that names the ID starts its next generation, since
an ID may be reused from the cycle of its fill. A fill in the cycle of the
response that first names an ID that is not outstanding is checked before any
W1 has applied that miss. It is a protocol error and is dropped and recorded,
and the ID stays outstanding by the miss, so a micro-op parked on it waits for
a fill that the data cache has already sent.

The pipeline model lets the data cache return a fill from the cycle after the
last response that names its ID and checks it as the list manager does.
Checked against the fill table alone, a fill one cycle after its response is
dropped (``pipeline_fill_gap``), and a fill in the cycle of the response is
dropped by either check (``pipeline_fill_same_cycle``). The message model has
no cycles. It applies a fill only after every response that named its
generation (``FILL_AFTER_APPLY``). The unit counts the misses of a W1 before
the fill checked in it, so a fill returned in any cycle after a response
reaches the unit after that miss, and only a fill in the cycle of the response
overtakes it (``fill_early``). Neither model verifies that the RTL accepts
such a fill. The testbench drives fills one cycle after their last response in
``+test=random``, ``+test=fill_reuse`` and the directed cases of
``+test=hazards``, which check that such a fill is accepted and that a fill in
the cycle of the first response is recorded and ignored. Test:
``model_fill_early.txt``.

**M-2. The issue queue keeps its two reissue entries of a thread for
micro-ops that can issue, and refuses an offer that cannot enter.** No order
of reissue prevents the deadlock below. A consumer whose producer was
cancelled before it issued is never woken by that producer. Its row then
carries none of the producer's fills, no list order links the two, and the
consumer can be picked and reissued first. Two such consumers fill a reserve
of two while the producer is still parked (``reserve_deadlock``). A queue
that keeps them out of the reserve but waits on their offers instead blocks
both lanes, and the producer is never sent (``no_retry``). The specification
now has both halves: the reserve holds only micro-ops that can issue, and
the refusal relinks an offer at the tail of the always-ready list. With them
the model has no deadlock, and the progress run shows that every parked
micro-op is reissued and the queue drains. Test:
``model_reserve_deadlock.txt``.

**M-3. Withdrawn.** It allowed one valid reissue offer per thread, so that
transfers followed stamp order. The specification now lets one thread offer
on both lanes and promises stamp order only for the sends of a walk. The
model checks that order when an entry is sent (``offer_order``), and a
transfer may come in any order. Test: ``model_offer_order.txt``.

**M-4. A producer is sent before its consumer only when both are in one list
pair, neither was written back or refused, and their wake ages did not
tie.** This is a performance rule. The issue queue can use it to avoid
refusals, but no correctness rule rests on it. The models found three cases
that break it, and M-2 keeps each of them from deadlocking:

- A consumer parked after its producer's fill returned joins the always-ready
  list and can pass the producer in its detached list. Test:
  ``model_always_ready.txt``.
- Under a backlog the wake ages saturate and tie, the saturated entries are
  taken in round robin by index, and a consumer that comes first in that
  order is picked and parked before its producer. Test:
  ``model_age_tie.txt``.
- A producer written back onto a second fill's list gets a newer stamp than a
  consumer parked directly on that list. Test: ``model_relink_stamp.txt``.

**M-5. Parks are written in the order of their picks.** The payload comes a
fixed two cycles after each pick, so park stamps follow pick order. The
order of M-4 rests on this.

**M-6. When the bank due for the next park is full, the pick goes into the
other bank, and the alternation continues from that bank.**

**M-7. The reserve that decides a grant is counted after the load of the
cycle and after the refill from slots that were free in that cycle.** A slot
released at the end of cycle t+6 can join a reserve at that same edge, so it
is granted in cycle t+7 and carries a load in t+8 at the earliest.

**M-8. The pick shown in cycle p is decided in cycle p-1 from the registered
rows, and its row is cleared at the end of cycle p after W1.** An entry that
becomes cancelled in W1 of cycle x is shown as picked in cycle x+4 at the
earliest. The last legal wake of the entry is sent in cycle x+1, when its
cancellation appears, and is applied in W1 of cycle x+2. The two-cycle wait
therefore leaves one cycle of margin. With a one-cycle wait the pipeline
model still passes, and with none such a wake reaches a cleared row. The wait after a fill mask
addition is not needed by any property here, because a fill is added only
while the row still holds the missed slot, and that alone blocks the pick.
Both waits are kept as specified.

**M-9. A producer counts for the reserve only once it has written its
result or is itself in a reserved entry.** A looser rule that also
accepts a producer held in the issue queue fails in the model
(``reserve_held``). A
producer that the queue still holds can be cancelled after its consumers
have entered the reserve, since its load has not yet answered. It is then
parked, comes back to a full reserve and is refused on every offer. A micro-op in
the reserve issues only on written operands, so it cannot be cancelled, and
the stricter rule lets the reserve always drain. The interface
specification (Obligations of the issue queue) has the stricter rule. Test:
``model_reserve_held.txt``, in which the bench's queue applies the stricter
rule and refuses the consumers while P is held.

Counterexamples
---------------

P is a producer, C, C1 and C2 are consumers, and A and B are loads. Each
trace is the shortest that its run finds, and a run that must fail uses one
thread so that it finds the same trace every time.

Reserve deadlock, one fill (``reserve_deadlock``). P, C1 and C2 read A, and C1
and C2 also read P.

#. A wakes all three and misses with fill 0, which cancels them before P
   issues. P never wakes C1 or C2.
#. Fill 0 returns. With their ages tied, C1 is picked into bank 0, C2 into
   bank 1 and then P into bank 0. All three are parked on the always-ready
   lists, C1 and C2 with the older stamps.
#. C1 and C2 are reissued and take both reserve entries, waiting for P. P is
   offered, refused and relinked on its own, which returns the state
   unchanged.

Reissue without refusal (``no_retry``). The graph and the first two steps
are those of ``reserve_deadlock``, and this trace is the directed case below.

#. C1 is read from bank 0 and offered on lane 0, and C2 from bank 1 on
   lane 1.
#. The reserve cannot take them, because P is parked. Without a refusal both
   lanes wait, and P, behind C1 in bank 0, is never sent.

As a directed sequence, with load A = 20, P = 2, C1 = 0 and C2 = 1 in
thread 0, and the queue's ordinary entries of thread 0 full:

=========  ===============================================================
cycle      event
=========  ===============================================================
0          port 0 issues A (granted in cycle -1), wake vector {0, 1, 2}
1 to 7     the queue does not issue P
4          response on port 0: miss, fill ID 0
6          fill 0
7          ``iq_cancel_vector`` = {0, 1, 2}
10         C1 picked into bank 0, C2 into bank 1 (tied ages)
11         P picked into bank 0
13         C1 and C2 parked on the always-ready lists of their banks
14         P parked on bank 0's always-ready list, behind C1
by 17      C1 offered on lane 0, C2 on lane 1
after 17   without retry, ready stays 0 on both lanes and P is never
           offered. With retry, C1 and C2 are refused and relinked, P is
           taken into the reserve and issues, and C1 and C2 follow
=========  ===============================================================

Producer held in the queue (``reserve_held``). P reads A, and C1 and C2 read
B and P.

#. A wakes P and B wakes C1 and C2. A misses with fill 1, which cancels P in
   the unit, but P issues before the queue sees the cancel.
#. Fill 1 returns, and B misses with fill 1 again, which cancels C1 and C2.
   Fill 1 returns.
#. C1 and C2 are parked on the always-ready lists and offered. P is still
   held in the queue, so both enter the reserve.
#. The queue then sees P's cancel. P is parked, offered and refused on every
   offer, because the reserve is full of its consumers.

Reserve deadlock, two fills (``reserve_two_fills``). P reads A, and C1 and C2
read B and P.

#. A wakes P and B wakes C1 and C2. A misses with fill 0, which cancels P
   before it issues, so P never wakes C1 or C2. B misses with fill 1, which
   cancels C1 and C2.
#. Fill 1 returns. P is picked first and parked on fill 0's list. C1 and C2
   carry no fill 0 and are parked on the always-ready lists.
#. C1 and C2 are reissued and take both reserve entries while fill 0 is
   outstanding. When it returns, P is offered and never accepted.

Always-ready consumer passes its producer (``always_ready``). P reads A and C
reads P.

#. A wakes P, P issues and wakes C, and A misses with fill 0, which cancels
   both.
#. P is picked into bank 0 and C into bank 1. P is parked on fill 0's list.
#. Fill 0 returns and P's list is detached. C is then parked on the
   always-ready list of bank 1.
#. Bank 1 offers C, which is reissued while P waits in bank 0.

Age tie (``age_tie``). P reads A and C reads P. A wakes P, P wakes C, and A
misses with fill 0, which returns. With tied ages C is picked first into bank
0 and P into bank 1. Both are parked on the always-ready lists with C older,
and C is reissued first.

Write-back stamp (``relink_stamp``). P reads A and B, and C reads P.

#. A and B wake P, and P issues and wakes C. A misses with fill 0 and B with
   fill 1, which cancels P and C with both fills.
#. P is picked into bank 0 and C into bank 1. P is parked on fill 0's list,
   keeping fill 1 in its record.
#. Fill 0 returns and the list is detached. C is then parked on fill 1's list
   in bank 1.
#. Bank 0 reads P, finds fill 1 outstanding and writes P back onto fill 1's
   list with a stamp newer than C's.
#. Fill 1 returns, and C, the older of the pair, is reissued first.

Early fill (``pipeline_fill_gap``, ``pipeline_fill_same_cycle``,
``pipeline_fill_keeps_id``). A load issues on port 0 in cycle t, and its
response in cycle t+4 is a miss with fill 0.

- Fill 0 returns in cycle t+5, as M-1 allows. In cycle t+6 W1 applies the
  miss and the fill is checked. Checked against the fill table alone, the
  fill finds the ID not outstanding (``pipeline_fill_gap``). Counted with the
  misses of that W1 it is accepted.
- If that miss marks fill 0 again after the fill has cleared it, the ID stays
  outstanding with no fill to come (``pipeline_fill_keeps_id``).
- Fill 0 returns in cycle t+4 with the response. It is checked in cycle t+5,
  before any W1 has applied the miss, and finds the ID not outstanding
  (``pipeline_fill_same_cycle``). The message model finds this case as a fill
  applied ahead of its response (``fill_early``).

Offer order (``offer_order``). Two independent micro-ops read A, which misses
with fill 0, and fill 0 returns. Both are parked on the always-ready lists of
the two banks. Bank 1 sends the younger while the older still waits in bank
0.

What the models leave out
-------------------------

Both models have one thread, so the sharing of the reissue lanes and the
pick lanes between threads is not checked. Neither model covers protocol
errors, resets, BIST or the register ring.

The message model has no cycles. It leaves out the per-cycle limits on picks,
bank accesses and reissue, the priority of park writes over reads, the
four-cycle bound from fill to reissue, the cycle bounds of a refusal and its
relink, and the wake age itself beyond the order described above. Each load
issues once and no micro-op is a load, so a fill ID has at most two
generations and chains of loads are not covered. Stamps are kept as ranks
without the modulo-512 wrap. Payloads are names, not data.

The issue queue of the model is always full, and it answers an offer that
cannot enter at once with a refusal. Taking a micro-op into a free ordinary
entry, and waiting on an offer before refusing it, are not modelled. A lane
holds one offer and no micro-ops sent behind it. With the two entries that
the specification allows behind an offer, a single consumer on a waiting lane
would block its producer, so the design can hang with one consumer where the
model needs two.
With three micro-ops a producer in the reserve never waits for a parked
micro-op, so a chain of four micro-ops through the reserve is not covered.
Liveness is checked on the four graphs of the progress run only.

The pipeline model does not hold lists, payloads or reissue, and banks always
accept parks. Each wake names at most one consumer. Rows are updated
independently, so a wake of several rows adds no case. The grant is checked
for safety only. The rate of one load a cycle per port is not. The picker
follows wake age, but no order of picks is checked here, so ties are covered
only by the message model. A run with four rows had passed 100 million states
after five minutes, so the model keeps three.

A first version of the message model counted wake ages cycle by cycle and
had not finished 66 million states in five minutes. The ages were then
replaced by the order they give. Graphs are taken in topological order,
because the rules treat micro-ops alike, and a load that no micro-op reads
does not issue.
