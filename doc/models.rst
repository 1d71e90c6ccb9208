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
sections 2 and 3. On the testbench's workload it moves every part and
write-back at the same edge as release 1.2's RTL (section 2.4). Two Murphi
models check the protocol at the ports and the pipeline behind them for
ownership, data, order and deadlock. ``make model`` runs all three through
``model/run.sh``, outside CI. The script needs Verilator
5 and rumur (Debian package ``rumur``), installs nothing, stops with a
message when either is missing, and exits non-zero when any check fails.
Verilator and rumur use ``$THREADS`` threads, eight when it is not set.

The models are listed below with the figures of run m2, ``THREADS=2
MODEL_BUILD_DIR=build/model bash model/run.sh``. The Murphi times are those
of the search alone. The times of the cycle model (its Verilator build of
18 s and the sweep) and of a replay are those of run m1, measured apart from
the run with the same commands.

.. table:: Models

   ======================================= ======================================== ================ ========
   File                                    Covers                                   States           Time
   ======================================= ======================================== ================ ========
   ``model/cycle/grf_cycle_model.sv``,     operand and write-back pipeline, cycle   (simulation)     29 s
   ``model/cycle/grf_cycle_top.sv``        by cycle, with the mixed workload
   ``model/cycle/replay.sh``               a testbench workload run replayed        (simulation)     0.2 s
                                           through the cycle model, edge by edge
   ``model/murphi/protocol.m``             dispatch, operation, write-back and      1,272,294        32 s
                                           release messages, allocator and tables
   ``model/murphi/pipeline.m``             operand and write-back pipeline, cycle   6,353,132        203 s
                                           by cycle, at reduced sizes
   ======================================= ======================================== ================ ========

Every check below passes except the 0.8 check of the cycle model with
lanes that hold, which fails on release 1.2 (section 2.3). Section 5 lists
the decisions that the models encode and that the RTL must follow, and
section 6 lists each counterexample with the bench case that should cover
it.

2. Cycle model
==============

2.1 Rules
---------

The model holds the registers of the RTL that decide when a part or a
write-back moves, and it takes every decision of an edge from the state
before that edge. Its rules are those of the specification, sections 2.1
to 2.5 and 3, as release 1.2 implements them (run m2):

* Lookup passes on one part a cycle. In its first cycle a part compares
  each source that it reads, by slot, register and part, with every entry
  of the write-back pool, including one accepted at the previous edge. It
  then stays in lookup until the entries that matched are written, and
  they have first priority from the next cycle on. op_ready is high
  only while at most one part is owed after the edge (specification,
  section 2.2).
* A part leaves relocation into the next collector of the ring. Whether
  that collector is free is kept in a register, so a collector unloaded at
  an edge is bound again one edge later at the earliest. A conflict-free
  part therefore holds its collector for three cycles.
* Each bank makes one access a cycle, granted in the order of the
  specification, section 2.4. The write-backs come first when any of them
  has first priority, then the read of the oldest collector with a pending
  source, the reads of the part being bound, and the other write-backs.
  When the write-backs get the bank, the oldest one that can go is served.
  One read serves every pending source of its granule.
* The write-back pool has six entries. Each bank has a request register,
  chosen in the cycle before it is presented from the state before the
  previous edge, and the bank arbitration reads that register. Entries
  granted at an edge are left out of the next choice (the bank's own
  written entry, and the offered read whenever any read offer was granted).
  An entry is checked in the cycle after its acceptance, so a full write
  goes three edges after acceptance at the earliest, and a merge reads at
  three and writes at five.
* The oldest entry has first priority while the pool held four or more
  entries in the cycle before (decision D7), and so has an entry that has
  lost 16 bank cycles while eligible. First priority is taken a cycle ahead
  with the request, so the next oldest entry of a full pool has it only at
  the second edge after the oldest is written.
* One partial write-back reads in a cycle in the whole block, one with
  first priority first. A merging entry is a write candidate in its merge
  cycle, and its count of lost cycles starts again. wb_ready counts an
  entry freed at the previous edge as still held.

The earlier rules of design review row R1 are run for comparison
(``+rules=early``) on the same registered request: every eligible
write-back ahead of every read, and a collector taken as the part leaves
lookup, which holds it one cycle longer.

2.2 Workload
------------

The mixed workload is that of the testbench's workload run (specification,
section 14). Eight SIMD8, four SIMD16 and four SIMD32 threads are placed on
random slots with 32 to 48, 24 to 32 and 12 to 16 registers, drawn again
until they hold 776 to 1,000 granules, and dispatched first fit in slot
order. Operations follow back to back on random threads, with three, two
and one sources at 1/2, 1/3 and 1/6 on random source fields, and registers
uniform over each thread's count. Each delivered part brings one write-back
eight cycles later to a random register of its thread, for the same part.
A quarter of them carry a random mask from 01 to FE, and 240 of those 254
masks leave a slice half written.

The lanes are chosen with ``+lanes``. With ``ready``, as in the testbench,
opnd_ready stays high and the write-backs wait at the port while wb_ready
is low. With ``hold``, the lanes lower opnd_ready while more than four of
their write-backs wait, so a write-back path that cannot keep up shows as
lost throughput. Each run measures 20,000 cycles after 1,000 cycles of
warm-up, then drains and checks that every accepted part was delivered in
order and every accepted write-back was written. The model draws its own
random numbers, so its streams are not those of the testbench.

2.3 Results
-----------

The results below come from the run of section 1, five seeds per setting
(one run is ``Vgrf_cycle_top +NUM_COLLECTORS=4 +rules=plan +lanes=ready
+seed=1``). The figure is SIMD8-equivalent operations per cycle, and the
backlog is the largest number of write-backs waiting for wb_ready in any
of the five runs.

.. table:: Mixed workload throughput, run m2

   ================ ========================== ==================== ==================
   NUM_COLLECTORS   Specified rules, lanes     Specified rules,     Earlier rules
                    ready (mean, backlog)      lanes that hold      (mean)
                                               (mean)
   ================ ========================== ==================== ==================
   2                0.584, 2                   0.584                0.419
   3                0.764, 15                  0.757                0.570
   4                0.855, 1,742               0.762                0.677
   5                0.905, 3,187               0.753                0.750
   6                0.932, 3,814               0.749                0.801
   ================ ========================== ==================== ==================

With four collectors and lanes that hold, the specified rules give 0.762
(0.761 to 0.766), below the specification's 0.8. No count from three to
six reaches 0.8 with lanes that hold, and more collectors read lower,
because their reads leave the write-backs fewer bank cycles. With the
testbench's lanes the figures rise with the count only because the
write-backs fall behind without bound (1,742 waiting at most with four
collectors), so those rates are not sustained. The RTL shows the same in
the testbench's workload run. With four collectors its pool accepts 0.766
to 0.785 write-backs a cycle while parts are delivered at 0.845 to 0.868,
and a write-back is accepted up to 529 to 633 cycles after its part.

The cause is the registered request of release 1.2 (design review rows G2
and G6). It adds a cycle to the life of every pool entry, and six entries
then turn over at most 1.10 write-backs a cycle, against 1.34 on release
1.1. On release 1.1's rules run m1 gave 0.828 with the testbench's lanes
and 0.819 with lanes that hold. A copy of the model with a pool of eight
entries gives 0.837 with lanes that hold (run m2). It is not built in
release 1.2. Three collectors give 0.764 with the testbench's lanes, below
the limit, and four remains the smallest count that passes the testbench's
workload run and the model's choice. The earlier rules give 0.677 with four collectors, below the 0.74 to 0.77 of
row R1, because a collector is held one cycle longer under both sets of
rules.

A back-to-back stream of conflict-free three-source operations of widths
8, 16 and 32 (``+workload=peak``) gives 1.000 parts a cycle with a SIMD8
latency of four cycles, also after SIMD16 and SIMD32 operations. The
RTL's latency run gives the same at three, four and five collectors (run
m2). On release 1.1's rules run m1 found this from three collectors on, and
two collectors gave 0.667 at a latency of six cycles, the bound of 2/3 of
row R6, as the RTL's latency run did (0.668 and six cycles). ``run.sh``
fails if the peak stream with four collectors is not 1.000 at four cycles,
or if any run of the specified rules with four collectors is below 0.8. On
release 1.2 the second check fails on the runs with lanes that hold, and
it is left as it is.

In a copy of the model of release 1.1 that gives first priority to every
eligible entry of a full pool in place of the oldest alone, run m1 gives
0.809 (0.804 to 0.814) with four collectors and the testbench's lanes,
against 0.829 (0.822 to 0.835) with decision D7, seeds 1 to 10. The
specification quotes 0.81 and 0.83 for release 1.1's RTL.

2.4 Replay of a testbench run
-----------------------------

``model/cycle/replay.sh TRACE [NUM_COLLECTORS]`` reads the printout of a
testbench workload run made with ``+trace``. It takes the thread table, the
operations of the measured stream and their write-backs from it, presents
them to the model in the same order, and compares the edge at which each
part is delivered and each write-back is accepted with the edge at which
the testbench saw it. The script exits non-zero on any difference. The
testbench stops its stream at the end of its window, so a model that runs
faster than the RTL delivers the stream early without raising the window
figure of a replay. Only the edges show it.

The replays of run m2 on release 1.2's RTL (commit 0367712) are listed
below, seeds 1 to 10 of the workload run at three, four and five
collectors. Two and six collectors were not rerun. The RTL at three and
five was simulated from a copy of the testbench in which dawn_grf is
instantiated with that NUM_COLLECTORS. The copy is not part of the
project.

.. table:: Replays of the testbench workload run, run m2, seeds 1 to 10

   ================ ================ ================ ======================== ========================
   NUM_COLLECTORS   Parts at the     Write-backs at   Testbench figure         Model figure
                    RTL's edge       the RTL's edge   (mean, min to max)       (mean, min to max)
   ================ ================ ================ ======================== ========================
   3                46,653 of 46,653 46,653 of 46,653 0.763 (0.756 to 0.768)   0.763 (0.755 to 0.768)
   4                52,206 of 52,206 52,206 of 52,206 0.855 (0.847 to 0.864)   0.855 (0.847 to 0.864)
   5                55,031 of 55,031 55,031 of 55,031 0.901 (0.893 to 0.905)   0.901 (0.893 to 0.905)
   ================ ================ ================ ======================== ========================

At every count the model delivered every part and accepted every write-back
at the testbench's edge. The window figure differs by 0.001 in one of the
30 runs (seed 7 at three collectors, 0.756 against 0.755), because the
model's window starts one edge after the testbench's. The tolerance between
model and RTL is therefore zero cycles on a shared stream and 0.001 on a
window figure. A run with lanes that hold cannot be replayed, because the
trace carries no opnd_ready. There the model and a copy of the testbench
with such lanes are compared by the figure alone, 0.762 in both at four
collectors (0.755 to 0.767 on the RTL).

2.5 Earlier model
-----------------

Until run m1 the model read 0.878 with four collectors on a workload of
its own, against the RTL's 0.832. It held a collector for two cycles, let
a part that matched a write-back go on to a collector and wait there while
later parts passed it, started a partial write-back's read in any bank in
the same cycle and wrote it exactly two edges later ahead of every other
access, and kept write-backs in a two-entry skid and a four-entry buffer.
On the testbench's workload the same model gave 0.881 with lanes that hold
and 0.895 with the testbench's lanes, so the difference lay in these
rules. Run m1 gives the share of each.

The model of run m1 followed release 1.1's RTL. It chose each bank's
write-back request in the cycle of the grant, and it replayed 50 workload
runs of release 1.1 at two to six collectors edge for edge. On streams of
its own it gave 0.830 (0.818 to 0.834) with four collectors, against
release 1.1's 0.826 (0.819 to 0.833). On release 1.2's streams it put only
16 to 212 parts of a stream at the RTL's edge, which led to run m2.

2.6 Left out
------------

The model has no allocator timing (a dispatch is decided in one cycle),
release, errors, register port, resets or owner maps. The hazard compare
works on slot, register and part as specified, and the data themselves are
not modelled. An operation at the edge of its slot's grant, a write-back
that fails its check and opnd_ready held low by the testbench's other runs
are not generated, and the replay covers the workload run alone.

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
The write-back request is chosen in the cycle of the grant, as in release
1.1, and not a cycle ahead as in release 1.2.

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
