.. ----------------------------------------------------------------------------
.. models.rst  Cycle model and Murphi models of dawn_grf
.. ----------------------------------------------------------------------------

=========================================
Dawn-GRF reference models
=========================================

1. Models
=========

Three models of the operand and write-back path were written before its
RTL. A cycle-level model in SystemVerilog measures the sustained throughput
of the arbitration and collector rules of the Dawn-GRF block specification,
section 2. Two Murphi models check the protocol at the ports and the
pipeline behind them for ownership, data, order and deadlock. ``make model``
runs all three through ``model/run.sh``, outside CI. The script needs
Verilator 5 and rumur (Debian package ``rumur``), installs nothing, stops
with a message when either is missing, and exits non-zero when any check
fails.

The models are listed below with the figures of the run
``MODEL_BUILD_DIR=build/model-d7 bash model/run.sh``, made after the cycle
model took up decision D7, on the 15-core project machine while
place-and-route runs shared it. rumur ran with eight threads, and the whole
run took 115 s. The cycle model's time includes its Verilator build (8 s),
and the Murphi times are those of the search alone.

.. table:: Models

   ======================================= ======================================== ================ ========
   File                                    Covers                                   States           Time
   ======================================= ======================================== ================ ========
   ``model/cycle/grf_cycle_model.sv``,     operand and write-back pipeline, cycle   (simulation)     14 s
   ``model/cycle/grf_cycle_top.sv``        by cycle, with the mixed workload
   ``model/murphi/protocol.m``             dispatch, operation, write-back and      1,272,294        22 s
                                           release messages, allocator and tables
   ``model/murphi/pipeline.m``             operand and write-back pipeline, cycle   6,353,132        69 s
                                           by cycle, at reduced sizes
   ======================================= ======================================== ================ ========

Every check below passes. Section 5 lists the decisions that the models
encode and that the RTL must follow, and section 6 lists each counterexample
with the bench case that should cover it.

2. Cycle model
==============

2.1 Rules
---------

The model follows the four stages of the specification, section 2.1. Each
bank makes one access a cycle, in the priority order of section 2.4, and
one read serves every ready source for its granule. A part leaving
relocation takes a collector and a freed collector can be taken at the edge
at which it drains, so a conflict-free part holds its collector for two
cycles. Write-backs wait in a two-entry skid and a four-entry write buffer.
A write-back with a half-written slice reads, then writes two cycles later.
While the write buffer is full, only its oldest entry has first priority
from that cause (decision D7). No younger entry takes it while the oldest is
between its read and its write. The earlier rules of design review row R1
are run for comparison: every eligible write-back ahead of every read, and a
collector taken as the part leaves lookup, which holds it for three cycles.

2.2 Workload
------------

The mixed workload is that of the specification, section 14. Sixteen threads
of widths 8, 16 and 32 (8, 4 and 4 threads) are dispatched first fit in a
random order, with counts drawn until they fill 768 to 1,024 granules.
Operations follow back to back on random threads, with three, two and one
sources at 1/2, 1/3 and 1/6. Each delivered part brings one write-back eight
cycles later to a random register of its thread. A quarter of them carry a
random mask with at least one half-written slice, so each part costs about
3.58 bank accesses. The lanes lower opnd_ready while more than four of
their write-backs wait for wb_ready, so a write-back path that cannot keep
up shows as lost throughput. Each run measures 20,000 cycles after 1,000
cycles of warm-up, then drains and checks that every accepted part was
delivered in order and every accepted write-back was written.

2.3 Results
-----------

The results below come from the run of section 1 (five seeds per setting,
one run is ``Vgrf_cycle_top +NUM_COLLECTORS=4 +rules=plan +seed=1``). The
figure is SIMD8-equivalent operations per cycle.

.. table:: Mixed workload throughput

   ================ ============================ ============================
   NUM_COLLECTORS   Specified rules              Earlier rules
                    (mean, min to max)           (mean, min to max)
   ================ ============================ ============================
   2                0.754 (0.750 to 0.758)       0.507 (0.503 to 0.510)
   3                0.852 (0.845 to 0.856)       0.650 (0.647 to 0.655)
   4                0.878 (0.866 to 0.883)       0.740 (0.735 to 0.742)
   5                0.879 (0.874 to 0.882)       0.797 (0.794 to 0.799)
   6                0.876 (0.874 to 0.878)       0.837 (0.832 to 0.841)
   ================ ============================ ============================

With four collectors the specified rules reach 0.866 to 0.883, above the
specification's 0.8. The earlier rules give 0.735 to 0.742, the low end of
the 0.74 to 0.77 of row R1. A back-to-back stream of conflict-free
three-source operations of widths 8, 16 and 32 gives 1.000 parts a cycle
with a SIMD8 latency of four cycles, also after SIMD16 and SIMD32 operations.
``run.sh`` fails if either figure is missed.

Because a conflict-free part holds its collector for two cycles, two
collectors sustain one part a cycle on the peak stream. The bound of 2/3 of
a part a cycle for two collectors (row R6) applies to the earlier rules
only. Three collectors also pass 0.8 in the model, with a margin of 0.045 on
the lowest seed.

The table below compares the specified rules before and after the model took
up decision D7. Before it, every eligible entry of a full buffer had first
priority. The stall figure is the mean number of the 20,000 measured cycles
in which the lanes held opnd_ready low, rounded to whole cycles. The earlier
rules give every eligible write-back first priority in any case, and their
results are the same in both runs, seed for seed.

.. table:: Specified rules before and after decision D7

   ================ ============== ============== ============== ==============
   NUM_COLLECTORS   Every eligible Oldest entry   Stall cycles,  Stall cycles,
                    entry (mean)   (mean)         before         after
   ================ ============== ============== ============== ==============
   2                0.743          0.754          0              0
   3                0.835          0.852          0              90
   4                0.872          0.878          0              623
   5                0.897          0.879          5              1,260
   6                0.919          0.876          8              1,812
   ================ ============== ============== ============== ==============

The specification quotes 0.81 with every eligible entry and 0.83 with the
oldest entry alone for the RTL workload run. With two to four collectors the
model moves the same way, but at four collectors by 0.006 against the
RTL's 0.02. With five and six collectors it moves the other way, by 0.018
and 0.043, and the specified rules no longer gain from a fifth or sixth
collector. At six collectors about half as many write-backs win a bank by
first priority as before (5,237 against 11,522 a run), more write-backs
wait for wb_ready, and the lanes hold opnd_ready low in about 9% of the
cycles. The model also stays above the RTL at four collectors (0.878
against 0.83), and this run does not explain that difference.

2.4 Left out
------------

The model has no allocator timing (a dispatch is decided in one cycle),
release, errors, register port, resets or owner maps. The hazard compare
works on slot, register and part as specified, and the data themselves are
not modelled. A full buffer gives first priority in the same cycle, whereas
the RTL takes the pool level from the cycle before.

3. Protocol model
=================

3.1 Scope
---------

``protocol.m`` models two slots and two granules. A thread is SIMD8 with
one granule or SIMD16 with two. The dispatcher presents a dispatch and a
release and holds each until disp_ready or rel_ready, and a ready pulse with
no request presented is an error. The block accepts operations and
write-backs for any slot at any time, and an operation and a write-back of
one thread at one edge. The allocator grants first fit, refuses a dispatch
to a live slot with no release presented, writes the owner map in a
separate step, accepts a release only when no operation or write-back of
the slot is in the block, and clears the run in a further step. One
operation can wait for lookup while another is past it, and two write-backs
can be in the skid and write buffer.

3.2 Checks
----------

The model checks the properties below. Each progress property must be
reachable by the block alone after the dispatcher and lanes stop presenting
new requests.

.. table:: protocol.m properties

   ============= ====================================================================
   Property      Check
   ============= ====================================================================
   ownership     a granule belongs to at most one live slot, a live run is not free,
                 a released run is free and its owner-map fields clear, the owner map
                 matches the table whenever the allocator is idle
   ownership     an operation reads and a write-back writes only while its thread
                 still holds the run
   data          an operation sees every write-back accepted at its own edge or
                 earlier to the granules it reads
   order         write-backs to one granule are written in acceptance order, an
                 operation's outcome (data or free slot) is the one at acceptance
   deadlock      a dispatch that fits is decided, a release is accepted once its
                 slot has drained, every operation is delivered, every write-back is
                 written
   ============= ====================================================================

Six cover properties confirm that the run reaches the collisions: a
dispatch waiting for its own slot's release, a dispatch waiting for room, a
release waiting for its slot's traffic, an operation waiting for a
write-back, two write-backs to one granule in flight, and an operation on a
free slot.

3.3 Findings
------------

With the slot's state read at lookup, as stage E0 to E1 of the
specification describes, an operation on a free slot that waits in the skid
is looked up after a grant of its slot and returns the new thread's data
instead of one error part (counterexample C1). A write-back to a free slot
that is checked as it leaves the skid is written into the new run in the
same way. Sampling the slot's valid bit at the accepting edge removes both
(decision D1).

If a write-back that fails its check stays in the skid until it is dropped,
the hazard compare can match it. An operation of the newly granted thread
then waits for a write-back that is never written, so neither the operation
nor the release of its slot completes (counterexample C2). Dropping such a
write-back at acceptance removes it (decision D2).

3.4 Left out
------------

Each thread has one register, so the range check of a register and the
name-to-granule mapping of several registers are not covered. Operations
are not split into parts, disp_width and disp_regs errors and REL_FREE are
not modelled, and the search, owner-map writes and clearing are single
steps. Progress is checked as reachability from every state, not under
fairness.

4. Pipeline model
=================

4.1 Scope
---------

``pipeline.m`` is the operand and write-back pipeline of the specification,
sections 2 and 3, one rule per clock edge. The rule parameters are the
inputs of that cycle: an operation or none, a write-back or none, and
opnd_ready. They are chosen afresh each cycle, which covers every sender
that holds a request until it is taken. The sizes are reduced as listed
below.

.. table:: pipeline.m sizes

   ================================ ============== ===============
   Item                             Design         Model
   ================================ ============== ===============
   banks                            4              2
   collectors                       2 to 6         2
   operation input and skid         1 + 2          1 + 1
   write-back skid                  2              1
   write buffer                     4              2
   lost bank cycles before priority 16             2
   sources per operation            3              1
   ================================ ============== ===============

Granule g lies in bank (g + g div 2) mod 2, the rotation of the design
scaled to two banks. Thread A is SIMD16 with one register (granules 0 and
1) and thread B is SIMD8 with two registers (granules 2 and 3), so
operations of one and of two parts meet in the collectors, and two
operations of thread B can read one granule at once. Write-backs go to
granule 1, with a full or a mixed mask, and to granule 3 with a mixed mask.
A mixed mask writes slice 0 whole and one lane of slice 1, which is read,
merged and written. The model holds the input register and skid, lookup
with the hazard compare, relocation, the collectors, the output register,
the bank arbiter of section 2.4, the skid and write buffer, and the read,
merge and write of a partial write-back. opnd_ready low holds the output
register and the collectors.

Data are represented by what each read must already contain. Each
operation records, at acceptance, how many write-backs to each of its
granules are accepted and unwritten, and every write of that granule
counts one down. A read granted while the count is not zero misses a
write-back accepted no later than the operation. Every write-back is
written in one bank cycle, so no read can see half of it, and a merge whose
read data have been overwritten since the read is reported as a lost lane.

4.2 Checks
----------

The model checks the properties below. Progress is checked by letting the
inputs stop (no new request, opnd_ready high), after which the block is
deterministic, and any state it cannot leave before it is empty is a
deadlock.

.. table:: pipeline.m properties

   ============= ====================================================================
   Property      Check
   ============= ====================================================================
   data          every read contains the write-backs accepted at the operation's
                 edge or earlier, no merge loses a lane written after its read
   order         parts leave in acceptance order and part order, none lost or
                 twice, write-backs to one granule are written in acceptance order
   overflow      no operation or write-back is accepted without a free entry
   starvation    a write-back never loses its bank for more than the bound plus two
                 cycles, also under a continuous stream of reads
   deadlock      with the inputs stopped, every operation and write-back leaves
   ============= ====================================================================

Eight cover properties confirm that the run reaches the collisions: a read
that loses its bank to an older collector, one read serving two collectors,
a source waiting for a write-back while another collector reads its
granule, a later part waiting for a write-back, a partial write between its
read and write, a write-back at its starvation bound, back-pressure holding
the output register and both collectors, and a full write buffer and skid.

4.3 Findings
------------

The rule that one read serves every pending source for its bank and row
(specification, section 2.4) must leave out a source held by the hazard
compare. Otherwise an older operation's read of a granule also fills a
younger operation's source that waits for a write-back to that granule, and
the younger operation misses it (counterexample C3, decision D3).

Four further rules were each removed in a copy of the model to confirm that
the model catches their absence: the compare with the skid, the compare
with a partial write between its read and its write, the acceptance order of
write-backs to one granule, and op_ready computed from the state after the
edge. Each gave a counterexample within seconds (C4 to C7). No deadlock was
found under back-pressure.

First priority from a full write buffer goes to the oldest entry alone, as
in the RTL (decision D7). Every check passes with it, and the model has
6,353,132 states against 6,159,224 when every eligible entry had first
priority. A copy of the model without any first priority from a full buffer
also passes every check, because the starvation bound alone limits the
wait at these sizes. The rule therefore matters only for throughput, which
this model does not measure.

4.4 Left out
------------

With one source per operation, arbitration between the sources of one part
and one read serving two sources of a part are not covered. There is no
dispatch, release or error, which ``protocol.m`` covers, and every granule
belongs to one live register, so comparing by slot, register and part is
the same as comparing by granule. Zero masks are not modelled. Starvation is
checked at a bound of two lost cycles. A full buffer gives first priority
in the same cycle, whereas the RTL takes the pool level from the cycle
before.

5. Decisions
============

The models encode the decisions below. D1 to D3 change the specification as
it stands, and the others make its text exact.

.. table:: Decisions

   ===== ==========================================================================
   No.   Decision
   ===== ==========================================================================
   D1    Whether an operation or a write-back is on a free slot is decided from the
         slot's valid bit at the accepting edge, kept at the input beside the width
         copy, and not at lookup or in the skid (C1).
   D2    A write-back that fails its check, or has a zero mask, is dropped at the
         accepting edge. It never enters the skid, so the hazard compare never
         matches it (C2).
   D3    One read serves every source that is ready for the same bank and row. A
         source that waits for a write-back is not served (C3).
   D4    A source waits for the youngest write-back that matched it at lookup.
         Write-backs accepted later never hold it, so a stream of write-backs to
         one register cannot starve a read.
   D5    A part in relocation arbitrates for its reads only in a cycle at whose
         edge it takes a collector. Otherwise it stays in relocation and reads
         nothing.
   D6    Every slice that a write-back writes is written at one edge, including
         the whole slices of a write-back that also merges a slice.
   D7    While the write buffer is full, only its oldest entry has first priority,
         also while it is between its read and its write and cannot use it. The
         bank cycles lost by an entry count only while it is eligible, that is,
         with no earlier unwritten write-back to its granule.
   D8    op_ready and wb_ready are computed from the state after the edge. A
         ready computed from the state before it needs one more free entry (C7).
   ===== ==========================================================================

6. Counterexamples and bench cases
==================================

Each counterexample is listed below with the bench case that should cover
it. C1 to C3 were found in the design as planned. C4 to C7 came from copies
of the model with one rule removed.

.. table:: Counterexamples

   ===== ============================================= ==========================================
   No.   Counterexample                                Bench case
   ===== ============================================= ==========================================
   C1    An operation on free slot s is accepted and   Hold opnd_ready low until op_ready
         waits in the skid. s is then granted. The     falls, present an operation on free slot
         lookup finds s live and reads the new run.    s, dispatch s and wait for the grant,
                                                       then raise opnd_ready. Expect exactly one
                                                       part with opnd_error and OP_FREE set. Same
                                                       for a write-back to free slot s accepted
                                                       while the write buffer is full: expect
                                                       WB_FREE and s's registers unchanged.
   C2    Write-backs to free slot s wait in the skid   Present write-backs to free slot s,
         to be dropped. s is granted, and an           dispatch s, then an operation on s
         operation on s matches them by name at        reading the same register and part.
         lookup. They are dropped, so the operation    Expect the operation delivered, WB_FREE
         waits forever and s cannot be released.       set, and a release of s accepted.
   C3    Partial write-back W1 to register r of a      Partial write-back W1 to r, operation X
         SIMD8 thread, operation X reading r, then     reading r, then operation Y reading r at
         operation Y reading r at the edge of a        the edge of partial write-back W2 to r,
         second partial write-back W2 to r. When W1    with opnd_ready low so that X and Y wait
         is written, X's read of r is granted and      in collectors. Expect X with W1 applied
         also fills Y's source, which waits for W2.    and Y with W1 and W2 applied.
   C4    A partial write-back and an operation         Operation and partial write-back to one
         reading its register at one edge, with the    register at one edge. Expect the
         skid left out of the compare.                 write-back applied (row R3).
   C5    A partial write-back to part 1 of a SIMD16    Partial write-back to part 1 of register
         register, then an operation reading the       r, and two edges later a SIMD16
         register while the write-back is between      operation reading r. Expect part 1 with
         its read and its write, with the merge left   the write-back applied (row R3).
         out of the compare.
   C6    A mixed then a full write-back to one         Mixed then full write-back to one
         granule at consecutive edges, written out     register, then a read of it. Expect the
         of order.                                     second write-back's lanes.
   C7    op_ready computed from the state before the   Operations of widths 8 and 16 back to back
         edge admits an operation with no entry free.  with opnd_ready low. Expect no operation
                                                       lost or duplicated.
   ===== ============================================= ==========================================
