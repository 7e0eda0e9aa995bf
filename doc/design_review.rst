Novara-RPL design review
========================

The plan was reviewed before design work against the requirements alone.
Concrete cases were worked through it step by step and its budgets
recomputed, and only faults with a failing case were kept. These are DR-1
to DR-14. The interface specification, which adds detail to the plan and
changes part of it, was then reviewed in the same way, which gave R2-1 to
R2-6. Their fixes stand in the specification and in the integration notes,
R2-2 was closed by a later change of the ports (L-1).

Each finding names the run or check that covers it. The status tells how the
case is closed: closed by design (the case cannot arise and a check confirms
the rule), covered by a run (a named run exercises the case), or open. A
status does not say that the run has passed. Results are kept with the run
records.

The message model and the pipeline model are the two Murphi models of the
replay rules, described with their counterexamples in the models chapter of
this documentation. Sign-off checks are named by the check (sdc, ir, power,
slack, clocks).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Entry E depends on loads in slots 2 and 5, which both miss, on fills 3
       and 9. With one fill tag E is reissued on fill 3, issues again before
       fill 9, and no later miss can cancel it.
     - serious
     - Each row carries a 16-bit mask of missed fills, inherited with the
       row. A row is pickable only once it holds no slot bit. The link record
       keeps the mask, and an entry read for reissue while a fill in its mask
       is outstanding is written back onto that fill's list.
     - ``double_miss`` (in one cycle and apart), message model
     - covered by a run
   * - DR-2
     - A load in slot 7 wakes A and misses. Column 7 stays set in A's row.
       Slot 7 is not freed, and sixteen such misses stop all loads. The stale
       cancelled bit also hides the cancel of a later micro-op in that entry.
     - serious
     - The missed columns are cleared after the miss select, and the whole
       row is cleared at its pick. A slot is freed only after its column is
       clear in all rows.
     - ``slot_exhaust``, ``random`` (seeds 1 and 2), pipeline model (a
       freed slot's column is clear in all rows)
     - covered by a run
   * - DR-3
     - A chained cancel is reported four or more cycles after the miss, and a
       fill that returns before its parks are written reissues six cycles
       after the fill. The first latency definitions cannot be met.
     - minor
     - Miss to cancel counts the rows that held the slot at C1 (three
       cycles). A chained cancel follows one cycle after the producer's wake
       is applied. Fill to reissue counts from the later of the fill and the
       park write (four cycles).
     - the worst-case latency figures printed by each run, against limits
       of 3 and 5 cycles
     - covered by a run
   * - DR-4
     - Fill 5 returns while its lists drain, and the data cache reuses ID 5
       for a new miss. The new micro-ops join the draining list and are
       reissued before their own fill.
     - serious
     - The lists of a returned fill are detached for reissue and the ID's
       lists restart empty. A park whose fill has already returned goes to
       the always-ready list.
     - ``fill_reuse``, message model with two fill IDs
     - covered by a run
   * - DR-5
     - The issue queue is idle during reset and no clock gate opens. Matrix
       rows and reissue registers keep their power-up state, and the slots
       stay taken.
     - serious
     - Clock gates are enabled while their domain is in reset, and the
       reset synchronizers run on the ungated clocks.
     - four-state reset simulation (``tests/x_reset``) with the interfaces
       idle, ``resets`` from a random start
     - covered by a run
   * - DR-6
     - One entry is free in a bank and the target list is empty. The park
       needs an entry for itself and one for the new tail, and fails.
     - serious
     - Each list owns one reserved entry from reset. A park then costs one
       free entry, and 111 entries of each bank are usable.
     - ``storage_full`` (111 parks into one bank across many fill IDs)
     - covered by a run
   * - DR-7
     - A chain A, B, C is cancelled in one cycle and picked in index order,
       and C is parked first. C and B take the issue queue's two reissue
       entries and wait for A, which is never accepted.
     - serious
     - Producers are picked first (by wake age since R2-3), parks alternate
       banks, and a thread never reissues ahead of an older micro-op of the
       same list pair. The issue queue keeps two entries per thread for
       reissue. R2-2 remains open.
     - ``long_chain``, with the testbench's issue queue holding two entries
       per thread for reissue
     - covered by a run
   * - DR-8
     - The kit's 256x32 model ORs writes into the array and drives X after an
       idle cycle, and the 128x64 has only a black box.
     - minor
     - The project has its own models (plain writes, read data held after a
       cycle without a read). The walk takes its next address from the head
       register after a cycle without a read.
     - ``bist``, whose March elements fail on an OR-write model
     - covered by a run
   * - DR-9
     - The W1 budget assumed SLVT cells. With LVT figures the path is about
       890 ps derated and leaves 250 ps for wire, and SLVT over the whole cone
       would take about 20,000 cells, beyond the 28% cap.
     - serious
     - The producer-row gather is taken out of W1. The plan registered
       one-hot selects in W0; synthesis still gave about 1,150 ps for W1, so
       the whole gather now runs in W0 from the wake indices and W1 starts
       from the registered producer rows. SLVT stays within its 28% share.
     - slack check at placement and sign-off, SLVT share script
     - covered by a run
   * - DR-10
     - Sign-off adds the stated macro power to the power in the macro
       Liberty (about 2.4 mW each under the virus). The twelve macros then
       count 51 mW instead of 22.4 mW, and the IR drop is overstated.
     - serious
     - Sign-off reads the macros from a run-time copy of their Liberty
       without power groups, and each macro counts its stated figure
       alone.
     - power check, with the macro group at 22.4 mW
     - covered by a run
   * - DR-11
     - IR drop read at the typical corner understates the SS drop by about
       15%, because a macro of fixed power draws less current at 0.7 V than
       at 0.63 V.
     - minor
     - Power and IR drop are measured at SS, as the targets are stated. The
       corner is fixed in the specification's limits.
     - ir check
     - closed by design
   * - DR-12
     - In ``func`` only ``core_clk`` and ``ring_clk`` exist. A scan port
       budget of 5 ns taken from the shift period cannot be met there.
     - minor
     - Scan ports get half the period of the clock they are timed against,
       in each mode.
     - sdc check in both modes
     - closed by design
   * - DR-13
     - From a clock pin on the north edge the far macros lie about 190 um
       away, which costs 330 to 460 ps at SS. An insertion target below
       300 ps is out of reach.
     - minor
     - ``clk`` enters at the middle of the west edge and the insertion target
       is about 450 ps. OCV on the unshared clock path is counted in the
       macro hold budget.
     - skew and insertion script after clock tree synthesis, clocks check,
       slack check (hold at FF)
     - covered by a run
   * - DR-14
     - With the bump array offset by (25, 35) um, only three bumps of one
       rail land on the block, and the drop above M7 rises from about 1.0%
       to 1.7%.
     - minor
     - The array is centred on the block's die with VDD at the centre, and
       the integration notes fix the tile pitch (see R2-6).
     - integration notes, ir check with sources generated from that rule
     - closed by design

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R2-1
     - The grant leaves through an output budget that lets the issue queue
       act on it only in the next cycle. With one free slot, grants in two
       consecutive cycles let two loads be issued on that slot.
     - serious
     - A grant in cycle *n* permits a load in cycle *n* + 1 only. Each port
       keeps up to two slots in reserve and is granted only when its reserve
       holds one slot more than the previous grant can still use (interface
       specification, Load grants and slots).
     - ``hazards``, ``slot_exhaust``
     - covered by a run
   * - R2-2
     - Producer P is parked while its consumers C1 and C2 are reissued from
       an earlier fill. They take the issue queue's two reserved entries, and
       P can never enter.
     - serious
     - No list order prevents it. Fixed at the port by L-1 below: the issue
       queue refuses what cannot issue, and the unit relinks it.
     - see L-1
     - see L-1
   * - R2-3
     - In a loop such as ``sum += a[i]`` each add is woken by the one before,
       so the chain's wake depth passes 15. A 4-bit depth wraps or
       saturates, and adds 16 and 17 are picked before add 15.
     - serious
     - The picker orders by wake age, the cycles since a row's last wake in
       4 bits saturating at 15, oldest first. The age is bounded for newly
       cancelled rows. Under a backlog of more than about fourteen pickable
       entries of one thread, or with a full bank, saturated ages still tie
       and are taken in round robin by index (interface specification,
       Pick).
     - ``long_chain``
     - covered by a run
   * - R2-4
     - D is picked in cycle 20, while load L2, issued in cycle 20, still
       names D in its wake vector. The wake is applied after the row is
       cleared. It is lost to the parked micro-op, and the cleared row takes
       L2's slot.
     - serious
     - A row is pickable only two W1 cycles after it was last cancelled or
       had its mask changed. The issue queue leaves a cancelled entry out of
       its wake vectors and counts a reissued micro-op's sources ready only
       once their producers have written their results.
     - ``hazards``, pipeline model
     - covered by a run
   * - R2-5
     - P (even bank, stamp 5) and C (odd bank, stamp 6) are parked on
       fill 1 and also need fill 2, on which Q (even bank, stamp 100) is
       parked. Written back onto fill 2 with their old stamps, P sits behind
       Q, C waits for the older P and Q waits for the older C.
     - serious
     - A written-back entry gets a new stamp, which keeps each list in stamp
       order.
     - ``double_miss`` (the write-back case), message model
     - covered by a run
   * - R2-6
     - The bumps alternate rails on a 50 um step. A tile pitch of 1,050 um
       moves the next core by 21 bumps, and its VDD straps meet VSS
       bumps.
     - serious
     - The integration notes require a tile pitch that is a multiple of
       100 um in both directions.
     - integration notes, ir check with sources generated from that rule
     - closed by design

Review of the landed design
---------------------------

The design as frozen at the first RTL freeze was reviewed against the
requirements once its layout had passed sign-off. The three findings below
reopened the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - L-1
     - R2-2 stays open in the frozen design. P is parked on a later fill,
       C1 and C2 are reissued first and take the two reserved entries while
       the rest of the issue queue is full, and ``iq_reissue_ready`` stays
       low for ever.
     - serious
     - A per-lane ``iq_reissue_retry`` lets the issue queue refuse an offer.
       The unit keeps the micro-op and its bank entry and appends it to its
       bank's always-ready list with a new stamp, so progress never rests on
       reissue order. The reserve holds only micro-ops that can issue, by a
       transitive rule (interface specification, Fill return and reissue,
       and Obligations of the issue queue).
     - message model with the refusal rule (no deadlock, every parked
       micro-op reissued) and its variant without it, which deadlocks;
       ``long_chain`` (the model's counterexample), ``random`` and ``virus``
       with refusals
     - covered by a run
   * - L-2
     - A fill of one thread drains at one micro-op a cycle, because each
       thread offered at most one a cycle. The workload reached two a cycle
       only with both threads draining.
     - moderate
     - A thread sends one entry from each bank a cycle, the older into
       lane 0, and a thread walking alone fills both lanes.
     - ``workload`` (``thread_reissue_per_cycle``), sign-off goal
     - covered by a run
   * - L-3
     - Mutants 8, 26, 27 and 107 of the sign-off draw survived the bench.
     - minor
     - 8 and 26 get directed tests (a BIST start written while the core is
       held in reset, three rows of one age around the picker's window).
       27 and 107 change no port (see `Mutants without a port effect`_).
     - ``resets``, ``hazards``
     - covered by a run

Review of the reissue change
----------------------------

The changed specification for L-1 and L-2 was reviewed before its RTL was
written, in ordinary operation, at the limits of banks, lanes and stamps,
at BIST and reset, and against the budgets. Each finding was fixed in the
specification before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R3-1
     - Q waits on a later fill, its consumer P is taken into an ordinary
       entry, and P's consumers C1 and C2 count as able to issue because P
       is in the queue. They take the reserve, Q is refused each time it
       comes back, and the thread hangs as in R2-2.
     - serious
     - A micro-op can issue only if each source is written or its producer
       sits in a reserved entry. The message model showed that a producer
       merely held in the queue is not enough, since it can still be
       cancelled and parked behind its consumers (rule M-9).
     - message model (bounded issue queue, progress run and its variant
       ``reserve_held``), ``long_chain``
     - covered by a run
   * - R3-2
     - If a walk of the always-ready pair ran until the list was empty,
       consumers refused and relinked onto it would keep it from emptying,
       and their producer's detached fill pair would never get its turn.
     - serious
     - A walk covers exactly the entries present when it starts, and ready
       pairs are walked in round robin (fill IDs 0 to 15, then
       always-ready).
     - message model, ``long_chain``
     - covered by a run
   * - R3-3
     - A write-back onto fill *g* waits behind parks and a relink while *g*
       returns. Written after the detach, it would join *g*'s new empty
       list and wait for a later use of the ID.
     - serious
     - Whether a fill has returned is judged when the entry is sent or
       written back, from the cycle after the fill, as for parks.
     - ``double_miss``, ``fill_reuse``
     - covered by a run
   * - R3-4
     - Two refusals of one bank in cycle *n* during a pick burst are
       written in *n* + 5 and *n* + 6, later than the stated *n* + 4,
       because the pick shown in *n* + 1 was decided before the refusal.
     - moderate
     - Picks shown from *n* + 2 avoid the bank, lane 0's relink is written
       by *n* + 5 and lane 1's by *n* + 6, and the thread is picked at most
       one entry a cycle meanwhile.
     - ``hazards`` (retry with a park write on one bank)
     - covered by a run
   * - R3-5
     - A relinked record that kept a stale mask bit would be written back
       onto a reused fill ID.
     - moderate
     - A relink writes an empty mask.
     - ``fill_reuse`` with a refusal
     - covered by a run
   * - R3-6
     - The fill-to-reissue bound of five cycles rested on "without
       contention", which relinks and lane backlogs break.
     - moderate
     - Contention is defined in the specification, and the bench's
       measurement follows it.
     - every run (``fill_to_reissue_cycles``)
     - covered by a run
   * - R3-7
     - The promise of stamp order while ready is held at 1 fails when a
       lane still holds micro-ops from an earlier stall.
     - moderate
     - The promise holds only if ready has been 1 on both lanes since both
       lanes were last empty.
     - reference model order check
     - covered by a run
   * - R3-8
     - One thread's offer held unanswered blocks the other thread's
       micro-ops queued behind it in the lane, and the answer bound had no
       figure.
     - moderate
     - The issue queue answers every offer within 32 cycles. The coupling
       between threads in one lane is accepted and stated.
     - bench answer bound
     - covered by a run
   * - R3-9
     - The models chapter, the plan, the integration notes and the bench
       still described one offer a thread and the old reserve duty.
     - moderate
     - Updated with the change.
     - documents, ``make model``
     - closed by design
   * - R3-10
     - Two relinks in one cycle take stamps by bank, so a refused consumer
       can come back ahead of its producer and be refused again.
     - minor
     - None. It costs refusals, never progress, and ordering by the old
       stamps would put a compare into the bank's write path.
     - ``long_chain``
     - accepted
   * - R3-11
     - Refusals can split a later pair unevenly between the banks, and the
       one-thread rate of two a cycle then falls.
     - minor
     - The conditions under which one thread reaches two a cycle are stated
       in the specification.
     - ``workload`` (``thread_reissue_per_cycle``)
     - covered by a run

Mutants without a port effect
-----------------------------

Two survivors of the sign-off mutant check cannot change a port or ring
register in any state that the unit reaches from reset, whatever its inputs.
The check's proof gives up on both, because each rests on an invariant over
several cycles. A copy of the RTL with each invariant as an assertion passed
all twelve bench runs. Mutant numbers are those of the default draw.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - mutant
     - reason
     - confirmed by
   * - 27: ``room_next[8]`` stuck at 0 in ``room_positive`` of
       ``rpl_list_bank`` (bank 3)
     - ``room_next`` is the bank's free entries at the end of the cycle
       less the picks into it, up to the previous cycle, that are not yet
       written. It is 111 after reset and after the list clear at the end of
       BIST, which starts only with no pick in flight. A pick into the bank
       is made only while its free entries less every unwritten pick, the
       visible one included, number at least one (interface specification,
       Pick), so the pick leaves the count at zero or more. A park lowers
       the free entries and the unwritten picks together, and a release or a
       missing payload only raises the count. The count is therefore never
       negative, its sign bit is always 0 and ``room_positive`` is always 1.
     - assertion that ``room_next[8]`` is 0 in every bank
   * - 107: ``~pickable[r]`` stuck at 0 in ``group_busy`` of
       ``rpl_matrix`` (row 26)
     - The term keeps a row group's clock running while a row is cancelled
       and not yet pickable. A row is in that state at most eight cycles
       after its last wake, because every slot bit it holds belongs to a
       load issued no later than that wake and is cleared by the load's
       response within six cycles of the issue. Its wake age is 0 at the
       wake and reaches 15 only fifteen cycles later, so ``age[r] != 15``
       keeps the group clock running for that whole time and the term never
       decides it. Every wake restarts the age, an illegal one included, so
       this holds under any input.
     - assertion that ``group_busy`` equals its value without the term

Mutants of release 1.1
----------------------

The sign-off mutant check draws its mutants from the RTL, so the RTL of
release 1.1 gets a new draw. On it the locked bench caught 28 of 30 mutants
with one more proved equivalent, and 19 of 20 control mutants with one more
proved equivalent (``make signoff-function``, 93.3% and 95% against 85% and
70%). Three survive. The bench is locked for release 1.1, so a test for each
waits for a release in which the bench may change. The RTL is not shaped to
remove them.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - mutant
     - reason
     - port effect
   * - 24: ``room_next[8]`` stuck at 0 in ``room_positive`` of
       ``rpl_list_bank`` (bank 3)
     - the survivor 27 of release 1.0.1 (see above)
     - none
   * - 30: bit 2 of ``age[62]`` stuck at 1 in ``age[r] != 4'd15`` of
       ``group_busy`` in ``rpl_matrix``
     - A pickable row of age 11 in an otherwise idle group reads as
       saturated, so the group clock stops and the row's age stays at 11
       while rows of other groups reach 15. If that row waits behind more
       than two pickable rows of its thread, it is picked later than the
       specification's oldest-first order puts it.
     - pick order, in a case the bench does not make
   * - 107: one term of thread 1's ages present stuck at 0 in
       ``rpl_cancel_picker``
     - If that row is thread 1's only candidate at the oldest age, the age
       reads as absent and the thread's first pick comes from the next
       age.
     - pick order, in a case the bench does not make

Mutants of release 1.3.1
------------------------

The RTL of release 1.3.1 gets a new draw. The bench caught 29 of 30 mutants
with one more proved equivalent, and 19 of 20 control mutants with one more
proved equivalent (``make signoff-function``, 96.7% and 95% against 85% and
70%) before the case ``age_pair`` was added, and two survived. With it the
850 MHz draw catches 29 of 30 and 20 of 20, and the 950 MHz configuration's
draw, whose bench runs at 1.052 ns, catches 28 of 30 and 20 of 20 (release
run of release 1.3.1), leaving mutants 2 and 29. Mutant 2 forces off the
wrap of the second pick below the round-robin start. The case ``wrap_row``
of release 1.3.2 catches it, and both draws of release 1.3.2 catch 29 of 30
and 20 of 20, leaving mutant 29 (release runs of release 1.3.2 at 850 and
950 MHz). The RTL of release 1.4 gets a new draw, which catches 29 of 30 and
20 of 20 in both release runs of release 1.4, at 850 and 950 MHz, again
leaving mutant 29.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - mutant
     - reason
     - port effect
   * - 29: ``room_next[8]`` stuck at 0 in ``room_positive`` of
       ``rpl_list_bank`` (bank 3)
     - the survivor 27 of release 1.0.1 (see above). The picker now opens a
       bank on its one credit, which counts the visible pick, so the count
       stays zero or more as stated there.
     - none
   * - 95: the "two or more" output of one count in thread 1's ages present
       stuck at 1 in ``rpl_cancel_picker`` (``two_ages``)
     - The count is one of four (spans 1, 2, 4 and 8 at age 0) that force
       the count of ages above age 0 to two or more, so age 0 can no longer
       be the next age, and the second pick is lost when the oldest age
       holds one row. The runs reached age 0 as the next age only through
       random late wakes in the simulator, and never in sign-off's runs. The case ``age_pair``
       (``storage_full``) makes each thread's oldest row alone at every age
       from 1 to 15 with two rows waiting at each lower age, 120 pairs, and
       all 49 forced counts of the prefix fail it (``make rtl-bad``,
       ``next_age_0_span_1`` to ``_8``).
     - pick count, now caught by ``age_pair``
   * - 2 (950 MHz draw): the wrap of the second pick below the round-robin
       start forced to 0 for one row in ``rpl_cancel_picker``
     - When exactly one saturated row lies at or after a thread's start,
       the second pick is the lowest saturated row behind it, or else the
       first row of the next age. The 950 MHz runs reach this selection for
       only 49 of the 256 thread and row pairs, so the row forced off never
       becomes the second pick there. The 850 MHz draw catches the mutant.
       The case ``wrap_row`` (``storage_full``, after the release commit)
       leaves one saturated row at or after each thread's start and checks
       the second pick at every row, 0 to 124 behind the start and 0 to 127
       from the next age. Six rows that the sign-off runs never reach, forced
       off, fail it (``make rtl-bad``, ``wrap_second_thread_*``).
     - pick count, now caught by ``wrap_row``

Review of the release 1.2 change
--------------------------------

The change of release 1.2 was reviewed against the requirements, the
interface specification as changed and the plan's section on the change,
by working each reset in each cycle of a clear's transfer, back-to-back
clears, a clear and an error in one cycle, a write during BIST and flits for
other nodes through them. E-1 to E-12 are the faults found. E-3 was also
found while the bench was written, and it changed the RTL patch
(``clear_armed``). The others changed the specification or the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - E-1
     - The specification applied each reset to every register of its
       domain, so a core reset in the ring's copy cycle would change the
       status word while the ring node samples it.
     - moderate
     - The status word has no reset in the RTL and keeps its value until
       the next request. The specification now lists the registers kept
       through a reset (Clocks and resets).
     - crossings (qualified status word), ``resets``
     - closed by design
   * - E-2
     - The revision term is ORed into the next state of
       ``ring_out_flit[8]``. If the ID decode were a bare address decode, a
       read of another node's ID or a write of 0 to this node's ID would
       leave with bit 8 set.
     - major
     - The decode is the AND of the request hit, a read, address 0 and the
       ring out of reset, as the plan now states, so only this node's ID
       read response carries the bit.
     - equiv and rtl on the changed netlist, the ID read of every run, the
       ``clears`` case for other nodes
     - closed by design
   * - E-3
     - A clear written before a core reset was kept in ``clear_pending``
       and applied by the first copy after the reset, in core cycle
       *E* + 25 to *E* + 29, and erased an error recorded at *E* + 22 that
       no copy had shown. A write during the core reset acted on the
       register behind it.
     - moderate
     - ``clear_armed`` (one spare flop and three gates): the first copy
       after a core reset clears nothing. The specification's reset table
       and text follow.
     - ``resets`` (the ``clears`` cases with a core reset in each phase),
       ``make eco-bench-bad`` (``clear_not_armed``)
     - covered by a run
   * - E-4
     - A ring reset whose first cycle is the would-be copy cycle takes no
       copy and drops the clear, but the table said the clear was applied.
     - moderate
     - The table's rows now part at the copy cycle: in or before it the
       clear is dropped, after it the clear is applied.
     - ``resets`` (a ring reset at each step of the transfer)
     - covered by a run
   * - E-5
     - The specification said the domains meet only through two-flop
       synchronizers, and that a ring reset clears every register, while
       ``clear_mask`` crosses as held data and has no reset, and the
       synchronizers keep their values so that the first copy after a ring
       reset comes in its first cycle out of reset.
     - moderate
     - Clocks and resets now names both kinds of held data and the
       registers kept through a reset.
     - crossings (qualified ``clear_mask``), ``resets``
     - closed by design
   * - E-6
     - Outputs took their reset values only from the second cycle in
       reset, because the reset acts at the edge that ends the first, but
       the specification said they are 0 in every cycle in reset.
     - moderate
     - The specification now gives the outputs of the first cycle in reset.
       The RTL is unchanged since release 1.0.
     - ``resets``
     - closed by design
   * - E-7
     - The error-wins rule gave no recording cycle for a missing or wrong
       payload, and the list bit had no defined cause.
     - moderate
     - The specification gives *n* + 1 for both and defines the list bit as
       an internal check that no input sequence sets in a working unit.
     - ``resets`` (the error-wins sweep of the ``clears`` cases)
     - closed by design
   * - E-8
     - The plan counted 12 groups with 106 untouched, named a group that the
       change did not use, and put each bit's two groups in one column,
       which bits 0 and 2 do not.
     - minor
     - The plan now gives the listing's figures (65 cells, 11 groups, 107
       untouched) and the crossed columns.
     - the ECO stage's cell listing
     - closed by design
   * - E-9
     - The plan gave no hold figures in mode ``shift``, and the chain hop
       from a ring-leaf flop to a mask flop on the spare buffer is
       hold-critical there.
     - moderate
     - The plan gives hold in both modes and the chain hops' figures.
     - slack in both modes at SS, TT and FF
     - covered by a run
   * - E-10
     - The plan named no test patch, sign-off configuration, crossing entry
       or scan run for the change, which the statement of work asks of an
       ECO.
     - moderate
     - The plan names them (``eco/bench.patch``, ``eco/bench_pick.patch``,
       ``signoff/novara_rpl_eco.toml``, the qualified crossing, ``make
       scan-sim`` on the changed netlist).
     - the release 1.2 sign-off run
     - closed by design
   * - E-11
     - If the request hit did not include ``ring_in_valid``, a bus left
       holding a write to ERROR would clear its bits again at every copy.
     - moderate
     - The hit includes ``ring_in_valid``, as the plan now states.
     - equiv and rtl on the changed netlist
     - closed by design
   * - E-12
     - The copies were said to be renewed at least every 16 ring cycles,
       which a core reset of 20 cycles breaks (next copy at *k* + 17).
     - minor
     - The specification gives the six-cycle period outside resets.
     - the bench's model of the ERROR copies, in every run
     - covered by a run

One weakness stays, stated as a rule: a read may show a cleared bit for up
to twelve ring cycles after the write (a read from *w* + 13 on always shows
the clear). Reads that hide cleared bits at once would take about three
spare cells a bit on the read path. The integration notes give the rule to
software.

Review of the 950 MHz grade
---------------------------

The plan's section on the 950 MHz grade was reviewed against the
requirements and the interface specification alone, by working the one-cycle
wake path at SS with OCV, each port class at its new budget, hold at FF
after the tree, IR drop and the SLVT share at the higher power, the outline
rule and the picker change of layout L1 in numbers. G-1 to G-8 are the
faults found.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - G-1
     - With the picker's row masks (554 um2 more cells) the outline
       derived at 48% is 34,952.6 um2 (48.28%), the locked maximum, so any
       further growth breaks the outline rule.
     - serious
     - The row masks gained 6.1 ps and were taken back. The outline of the
       grade's netlist without them is 34,292.2 um2 at 47.57%.
     - goals (die area), ``make check-util``
     - closed by design
   * - G-2
     - The specification said every bound of the error clears holds in
       both grades, but the first clear cycle after a core reset falls in
       core cycles E + 26 to E + 30 at 1.052 ns, against E + 25 to E + 29
       at 1.176 ns, and the figures in ns were those of 850 MHz.
     - moderate
     - The specification gives the window and every figure in ns for
       each grade (Error clears), and the testbench checks the grade's
       window (E + 26 to E + 30 below 1.1 ns). The run ``resets`` at
       1.052 ns sees E + 26 to E + 30.
     - ``resets`` at both grades; ``bench-bad`` case with the 950 MHz
       window at 1.176 ns
     - covered by a run
   * - G-3
     - The budget table charged 25 ps of clock derate to 370 ps of
       unshared clock, which is neither 5% of it (18.5 ps) nor of two
       branches (37 ps).
     - moderate
     - The table states its basis, 5% of about 250 ps of unshared clock on
       each of two branches.
     - plan text
     - closed by design
   * - G-4
     - The one-cycle wake path's +54.9 ps came from release 1.2's layout,
       not from the layout that is signed off.
     - moderate
     - ``make grade-paths`` reports the path on every layout. On release
       1.3.1's layout it keeps +120.0 ps to ``cancel_n`` and +74.6 ps on the
       latest path into the cancel register at 1.052 ns (flow
       extraction).
     - ``make grade-paths``, sign-off slack
     - covered by a run
   * - G-5
     - The table of failing classes summed to 390 endpoints against the
       363 stated, because it mixed units and classes.
     - minor
     - The table lists units only and sums to 363.
     - plan text
     - closed by design
   * - G-6
     - Read literally, the row-mask rule of L1 let rows of an empty
       thread count as oldest and let ages below the row's own block the
       next age.
     - minor
     - The RTL gates each row with its candidate bit and masks with the
       row's older ages only, and was proved equal to release 1.2's picker.
       L1 was not kept.
     - ``make equivalence-release RELEASE_COMMIT=7ce564b``
     - closed by design
   * - G-7
     - Scaling the drop by the total power understates it, since the worst
       drop sits in the matrix and follows cell current (factor 1.118, to
       2.55% and 2.20% at 1.25 times virus power).
     - minor
     - The plan quotes the cell-current scaling as the bound, and the drop
       is measured on the final layout at the grade's power in both bump
       phases. The macros keep their stated power at both grades, as the
       limits give it.
     - ir, ``make check-ir``, ``make ir-phase``
     - covered by a run
   * - G-8
     - The scan ports' budget changes with the grade although scan shift
       is the same, and the ``dc_`` row said in and out where every
       ``dc_`` port is an input.
     - minor
     - The table says its scan budgets are those of mode ``func`` (half
       the core period), states that shift gives every port half of 10 ns
       in both grades, and lists ``dc_`` as inputs.
     - sdc in both modes
     - closed by design

Mutants of release 1.2
----------------------

Release 1.2 leaves the matrix, the cancel picker and the list banks as they
were in release 1.1, so the three survivors of release 1.1 stand. The bench
of release 1.2 is the released bench with ``eco/bench_pick.patch`` applied,
which adds the cases ``idle_group`` and ``lone_age`` to the end of
``hazards``. Sign-off allows twelve runs and the bench already has twelve,
so the cases join an existing run.

The reference model already compares every pick and its lane with the
specification's order in all twelve runs, so mutants 30 and 107 survived
for want of a state, not of a check. Mutant 30 shows only while a pickable
row waits at age 11 or more in a row group whose other rows are saturated
and idle, with no load response anywhere in the unit, because every
response runs all group clocks. Mutant 107 shows only while row 73 is
thread 1's one row at age 10 and that age decides a pick. Random traffic
answers loads in nearly every cycle, and the directed backlogs wake their
rows by the dozen from one load, so neither state was reached.

Each case fails in ``hazards`` on a copy of the RTL with its mutant planted
by hand (``tests/cases/mutant_30.patch`` and ``tests/cases/mutant_107.patch``,
applied with ``patch -p1`` at the root of the copy), where the reference
model reports the pick of the deciding cycle, and passes on the released
RTL. With this bench on the RTL of release 1.1 the sign-off mutant check
caught 29 of 30 mutants with one more proved equivalent, and 20 of 20
control mutants with one more proved equivalent (96.7% and 100% against 85%
and 70%). Mutants 30 and 107 are caught in ``hazards``, and 24 is the only
survivor.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - mutant
     - case or reason
     - covering run
   * - 24: ``room_next[8]`` stuck at 0 in ``room_positive`` of
       ``rpl_list_bank`` (bank 3)
     - No port effect, as for survivor 27 of release 1.0.1 (see `Mutants
       without a port effect`_), and the argument holds for the list bank,
       list manager and picker of release 1.2. A bank takes at most one pick
       a cycle, and the picker gives it one only while ``room_next`` of the
       previous cycle is at least 1, or at least 3 with a pick into the bank
       visible. From one cycle to the next ``room_next`` falls by the newly
       visible pick at most, because a park never exceeds the pick made
       three cycles before it and a release only adds. A core reset and the
       list clear at the end of BIST set the free count to 111 with no pick
       in flight. ``room_next`` is therefore never negative and
       ``room_positive`` is always 1.
     - all twelve runs with ``room_next[8]`` asserted 0 in every bank
       (``tests/cases/room_invariant.patch``). The assertion fails in
       ``random``, ``slot_exhaust`` and ``virus`` when the bank credits
       ignore the room (``tests/cases/room_invariant_bad.patch``).
   * - 30: bit 2 of row 15's wake age (bit 62 of the flattened ``age``)
       stuck at 1 in ``age[r] != 4'd15`` of ``group_busy`` in
       ``rpl_matrix`` (row group 0)
     - Case ``idle_group``. A missing load of thread 0 wakes rows 64 to 83,
       a second wakes row 15 three cycles later and a third wakes row 40
       one cycle after that. The twenty rows take both picks of the thread
       for ten cycles, and the last response comes before row 15 is
       pickable. Rows 15 and 40 must then be picked together at wake ages
       14 and 13, row 15 on lane 0. With the mutant, row 15's group clock
       stops at age 11 and row 40 is picked on lane 0.
     - ``hazards``
   * - 107: ``candidate[1][73] & age_high[73][2]`` stuck at 0 in
       ``present[10]`` of thread 1 in ``rpl_cancel_picker``
     - Case ``lone_age``, the same sequence in thread 1 with rows 96 to
       107, row 73 and row 20. Rows 73 and 20 must be picked together at
       wake ages 10 and 9, row 73 on lane 2. With the mutant, age 10 reads
       as absent and thread 1 picks one row in that cycle.
     - ``hazards``

Verification gaps of release 1.0
--------------------------------

A reading of the directed cases of release 1.0 against the specification,
the message model and the testbench found three behaviours that no run
covered (V-1 to V-3). An independent reading of the new cases against the
specification and the models then found V-4 to V-8, cases that the traces
allow and the bench still missed. Each finding was fixed by a contract or a
test, and is closed when its covering run passes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - V-1
     - A fill returned one cycle after the response that names its ID. The
       RTL checks a fill against the misses of the same W1 and accepts it,
       but the specification let the data cache rely on two cycles only,
       both models dropped such a fill (rule M-1), and the testbench's data
       cache never drove it.
     - moderate
     - Contract: the unit accepts a fill from the cycle after the last
       response that names its ID, and a fill in the cycle of the first
       response that names an ID is a recorded protocol error (interface
       specification, Data cache). The RTL already does this, so it is
       unchanged. Rule M-1 and the pipeline model follow the contract, and
       the bench's data cache checks it on the ports.
     - ``random`` (both seeds) and ``fill_reuse`` with fills at one cycle,
       ``hazards`` (cases ``fill_next``, ``reuse_next``,
       ``two_fills_next``, ``reuse_limit``, ``error_limit``), ``make model``
     - covered by a run
   * - V-2
     - Consumers offered while their producer is still held in the issue
       queue, before its cancel (model run ``reserve_held``). The R2-2
       cases offered the consumers only after the producer's cancel.
     - moderate
     - Test. The case counts the offers of C1 and C2 while P is issued
       and not yet cancelled, then P's cancel, and checks that neither
       consumer entered the reserve meanwhile.
     - ``long_chain`` (case ``reserve_held``)
     - covered by a run
   * - V-3
     - A consumer on the always-ready list sent ahead of its producer in
       another list pair (model run ``always_ready``). With the case's
       cycles the unit sent the producer first, and the bench did not
       check the order.
     - moderate
     - Test with new cycles. An earlier walk of fill 5's pair leaves the
       round robin past fill 0, so the always-ready pair is walked before
       P's detached pair, and the case checks that C is offered before P.
     - ``long_chain`` (case ``always_ready``)
     - covered by a run
   * - V-4
     - The walk order between list pairs was checked nowhere. A unit whose
       always-ready pair wins whenever it is ready passed all twelve runs,
       ``always_ready`` included, since there the round robin had been left
       past fill 0.
     - serious
     - Test. Case ``walk_order`` is the mirror of ``always_ready``, with
       the round robin left after the always-ready pair, so P must be
       offered first. With that fault in a copy of the RTL, ``long_chain``
       fails in this case. The reference model does not check the walk
       order in random traffic, because it cannot see when a walk starts.
     - ``long_chain`` (case ``walk_order``)
     - covered by a run
   * - V-5
     - A fill one cycle after its response onto an ID that holds entries
       written back from another fill's list was reached only by chance in
       the random runs, and nothing required it.
     - moderate
     - Test. Case ``write_back_next`` writes an entry back onto fill 1's
       list, merges a response into fill 1 and returns fill 1 one cycle
       later, at seven offsets, among them the write-back in the cycle
       before the detach. The random runs count such fills (an estimate
       from the port traffic) and fail on none.
     - ``hazards``, ``random`` (both seeds)
     - covered by a run
   * - V-6
     - The regression held one limit-case protocol error, with no later
       response naming the ID and no refusal in the same cycles.
     - moderate
     - Test. Case ``error_limit`` adds a response merging into the ID one
       cycle after the error fill, a legal fill one cycle later and a
       refusal in the cycle of the error.
     - ``hazards`` (case ``error_limit``)
     - covered by a run
   * - V-7
     - Two bounds of the one-cycle fill cases always held, since the
       consumers are cancelled only after them.
     - minor
     - The bounds were removed. The park order, the offer within four
       cycles of the park, ERROR bit 2 and the fill checks stay.
     - ``hazards``
     - closed by design
   * - V-8
     - Case ``reserve_held`` departs from the model's trace (B misses
       first, and P is parked on fill 0's list, not on the always-ready
       list), since at the unit's timing a producer that issues after its
       own cancel is held one cycle at most.
     - minor
     - The case description states the differences. Case
       ``reserve_held_fill`` returns fill 0 before P's pick, so P joins
       the always-ready list behind the refused consumers, as in the
       trace.
     - ``long_chain`` (case ``reserve_held_fill``)
     - covered by a run

Every case of V-1 to V-8 has a failing variant that ends in its own
failure message (``make bench-bad``, ``tests/cases/bench_bad.txt``), apart
from two guards: that H0 was refused in the cycle of the error fill, and
that X was parked after fill 5.


Review of release 1.1
---------------------

The plan of release 1.1 (area analysis and derivations, units as changed,
outline, spare cells, reissue lanes, clock and power plans) was reviewed
against the requirements alone before its RTL was landed. No case broke the
function of a recovery. The faults are in the floorplan and clock reasoning
and in figures.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A-1
     - A reissue lane fenced at the north end reads thread 1's payloads from
       the south macro row, about 215 um away, while the SRAM read path was
       sized for at most 100 um of wire.
     - moderate
     - The read path is derived again for about 250 um of wire. At the
       detailed placement of release 1.1 the lane registers keep 157.9 and
       151.8 ps of setup slack at SS.
     - ``make report-reissue``, sign-off slack
     - covered by a run
   * - A-2
     - The plan still named a picker region north of the matrix as the next
       floorplan change. On the 1.1 outline that corner holds about 980
       um2 west of the macros against about 4,000 um2 that the picker needs
       at 48%.
     - moderate
     - The paragraph is removed. Release 1.1 places the picker without a
       region, inside the west part of the matrix, and the placement
       description is that of the release 1.1 layout.
     - plan text
     - closed by design
   * - A-3
     - The frozen outline fills the floorplan to 48.89%, against the
       specification's 48%. The outline one step larger gives 48.00%.
     - moderate
     - Kept. The release's target allows 47 to 49% by ``check-util``, and
       the smaller outline is 1.9% smaller. Its routing is judged by the
       layout runs: global routing without overflow, no violations after
       detailed routing and timing met at SS and FF.
     - ``check-util``, sign-off routing and slack
     - covered by a run
   * - A-4
     - The common path credited in the 234.2 ps figure (5.1 ps) is far less
       than the 10% derate of the 123 ps path to the clock gate.
     - minor
     - ``make check-skew`` times the tree without derates, so the common
       path is credited only with the spread of its own early and late
       arrivals. The plan says so and gives the enable's budget (907 ps).
     - ``check-skew``
     - closed by design
   * - A-5
     - The 30 ps skew aim rested on the skew after the tree (16.0 ps)
       without what routing adds. Adding the growth of release 1.0.1 gives
       about 35 ps.
     - minor
     - The routed tree is evened out by the router's tree repair after
       detailed routing. The skew of the final layout is measured.
     - ``check-skew`` on the final layout
     - covered by a run
   * - A-6
     - The inverted row-group registers save nothing in the flat synthesis
       and cost 11 to 62 ps on W1 paths into the row registers.
     - minor
     - Kept and listed with no area saving. The worst path of the design
       is 27 ps earlier with them, and the W1 paths keep at least 68 ps by
       the estimate.
     - sign-off slack
     - covered by a run
   * - A-7
     - The west-edge pin figures were those of the first estimated outline.
     - minor
     - Restated for 224.64 um: 7.3 pins a micron, room for about 4,090 on
       every second track of M4 and M6, 10.2 a micron in the north band.
     - plan text
     - closed by design
   * - A-8
     - The matrix's least area from its own terms is 4,660 to 5,480 um2,
       so the bound over all units is a range whose low end fills a die of
       30,190 um2.
     - minor
     - The bound is given as the range 9,240 to 10,180 um2 and the die as
       30,190 to 32,180 um2.
     - plan text
     - closed by design
   * - A-9
     - The SRAM area was taken as 4,128 um2 in one place and 4,294 um2 in
       another.
     - minor
     - Each figure names its source (Liberty area in synthesis, LEF
       outline in utilization).
     - plan text
     - closed by design
   * - A-10
     - A free map of 127 bits cannot hold all 128 entries.
     - minor
     - Entry 127 has no map bit. It is free exactly when the free count
       exceeds the entries in the map and the entry on offer, and the search
       falls to it when the map is empty, as in release 1.0.1.
     - ``storage_full``
     - covered by a run
