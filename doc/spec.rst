.. ----------------------------------------------------------------------------
.. spec.rst  Block specification of dawn_grf
.. ----------------------------------------------------------------------------

=========================================
Dawn-GRF block specification
=========================================

1. Design
=========

``dawn_grf`` is the general register file and thread allocator of one
execution unit of a discrete GPU, which carries 96 of these units. It holds
1,024 granules of 256 bits, one SIMD8 register each, in four single-port
banks, and it serves 16 thread slots. The block is implemented flat, as one
level, in ASAP7 with the new SRAM release, and it closes at 900 MHz at the
slow corner.

The thread life cycle follows "Pangaea: A Tightly-Coupled IA32
Heterogeneous Chip Multiprocessor" (PACT 2008), section 3 for the
multithreaded 8-wide SIMD execution units and section 4.1 for the thread
spawner that feeds each unit's dispatcher. A dispatcher binds a ready thread
to a free slot. The allocator finds a contiguous run of free granules for
it, records the base and size of the run in the thread table and grants.
The thread's decoded operations name the slot and up to three
thread-relative registers. Relocation turns each register into a bank and a
row, and an operand collector gathers the three 256-bit sources and sends
them to the eight 32-bit lanes on the east edge. The lanes write their
results back, one granule a cycle with a lane mask. When the thread ends, a
release frees its run. An owner map in each bank records the slot and width
of every granule for release and read-back.

The ports, protocols, error outcomes and registers are specified in the
Dawn-GRF interface specification, and the placement of granules in the
macros in the Dawn-GRF memory map. This document gives the implementation
behind them as built. Decisions D1 to D8 and counterexamples C1 to C7 are
those of the Dawn-GRF reference models, sections 5 and 6.

2. Operand pipeline
===================

2.1 Stages
----------

An operation accepted at edge E0 passes through the four stages below, one
cycle each.

.. table:: Operand pipeline

   ========== =========== =============================================================
   Cycle      Stage       Work
   ========== =========== =============================================================
   E0 to E1   lookup      thread-table read by slot, split into SIMD8 parts, granule
                          add and bank rotation for each source, range check, compare
                          with unwritten write-backs
   E1 to E2   relocate    collector binding, conflict check against pending reads and
                          write-backs, SRAM address select to the macro pins
   E2 to E3   read        SRAM access, bank mux in each slice, capture in the collector
   E3 to E4   drive       oldest complete collector to the output registers
   ========== =========== =============================================================

Lookup forms the granule base + r x W/8 + p of each source, rotates it to
its bank and row, and registers them, so relocation starts from registered
bank and row. Relocation, the bank-conflict check and the SRAM address
select then share one cycle. Lookup splits a SIMD16 or SIMD32 operation
into two or four SIMD8 parts, one a cycle, in increasing part order.

Each operation reads its slot's valid bit from the thread table in the
cycle after the edge that accepted it and keeps that bit while it waits. The
table as it stands after the accepting edge therefore decides whether the
operation is on a free slot, and a later grant of the slot cannot turn a
waiting operation live (decision D1, counterexample C1). An operation
accepted at the edge of its slot's grant is on the new thread, and one
accepted at the edge of its slot's release is on a free slot.

2.2 Latency
-----------

With opnd_ready high and no bank conflict, a SIMD8 operation accepted at E0
is at the operand pins from E4. The latency limit of five cycles leaves one
cycle in reserve, which is not used. Placed timing of the read stage is met
without a register after the SRAM outputs (section 12), and such a register
would hold every collector a cycle longer.

The operation input is a register followed by two skid entries. op_ready is
a register computed from the state after each edge (decision D8). It is
high in a cycle only if at most one part is owed by the front end after the
previous edge, counting the part that lookup can pass on at that edge as
gone and an operation entering at that edge at the width that the thread
table holds for op_slot. op_ready therefore falls at the edge that accepts a
SIMD16 or SIMD32 operation, for the one or three cycles that its further
parts need, and the next operation is accepted at the edge on which the
last part leaves lookup. That operation reaches the pins four cycles later.
Without this rule a SIMD8 operation accepted one edge after a SIMD32
operation would wait three cycles behind it and reach the pins seven cycles
after its own E0.

2.3 Collectors
--------------

Each of the NUM_COLLECTORS collectors holds one SIMD8 part: its slot, tag,
part index and error flag, and for each source the bank, the row, a pending
flag, a flag for a source that is not read, and 256 bits of operand
storage. The control of a collector is in ``grf_collector`` and its storage
is spread over the four ``grf_slice`` instances. Collectors are bound and
drained in one fixed ring order, so parts leave in the order in which they
were bound, one a cycle.

A part is bound to the next collector of the ring at the edge at which it
leaves relocation (E2), and it reads at that edge the banks that it wins.
The read data are captured at E3, and the complete collector is unloaded
into the output registers at E4. Whether the next collector is free is kept
in a register to shorten the relocate path, so an unloaded collector can be
bound again from E5. A collector is therefore held for at least three
cycles. At one part a cycle three collectors are held at any time, and the
fourth serves a part whose read loses arbitration or a part held by
opnd_ready. While the next collector of the ring is busy, the part stays in
relocation and lookup holds the part behind it.

2.4 Bank arbitration
--------------------

Each bank makes one access a cycle, which reads or writes its four slices at
one row. ``grf_bank_arb`` grants each bank to the first of these that wants
it:

1. the write-back request of the bank, when it has first priority
2. the read of the oldest collector with a pending source in the bank, and
   after the collectors the part leaving relocation
3. the write-back request of the bank otherwise

The write-back pool (section 3) presents one request per bank from
registers: a valid bit, first priority, read or write, the row, the slices
and the entry that it names. The request is chosen in the cycle before it is
presented, so the arbiter's cycle holds only the choice between it and the
collectors' read, and the SRAM address, chip and write enables and the bank
clock-gate enable see no select among the entries. The next request leaves
out every entry that is granted at the edge ending the present cycle. The
grants are known only late in that cycle, so each bank's next request is
chosen four times, with its own present request and the present read request
each either granted or not, and the grants select one of the four at the
registers. An entry therefore never stands in the request after the edge
that wrote it, and a bank can write one entry at each edge while the pool
holds work for it.

A request names the oldest entry for its bank that can go, whether that is
a full write, the write that follows a merge or the read of a partial
write-back. At most one partial write-back is requested for a read in a
cycle in the whole block, because the slices have one merge path. One with
first priority is requested first, and otherwise the oldest.

A write-back has first priority in the cases below:

* it is the oldest entry while the write-back pool held four or more
  entries in the cycle before
* the part in lookup waits for it (section 2.5)
* it has lost 16 bank cycles while eligible

These conditions are taken in the cycle in which the request is chosen, so
first priority reaches the bank one cycle after them. The pool level is
itself taken from the cycle before to keep the entry count out of the
choice.

An entry is eligible while no earlier unwritten write-back names its
granule, and its lost cycles are counted only then (decision D7). The count
starts again when the read of a partial write-back is granted, so the write
that follows the merge can again lose 16 cycles before it takes first
priority. A stream of reads to one bank therefore cannot hold a write-back
back indefinitely, and a release that waits for it completes.

Decision D7 gives first priority to the oldest entry alone while the pool
is full. With the request chosen in the same cycle as the grant, the
workload run measured 0.83 operations per cycle with this rule, against 0.81
when every eligible entry had first priority. With the registered request
it measures 0.847, but that figure is not sustained. The request adds a
cycle to the life of every pool entry, and with four collectors the pool
accepts 0.766 to 0.785 write-backs a cycle while parts are delivered at
0.845 to 0.868. Lanes that lower opnd_ready while more than four
write-backs are overdue get 0.762 (run m2), below the limit of section 14
(Dawn-GRF design review, row G6).

One read serves every pending source, in every collector and in relocation,
that names the same bank and row (decision D3). A part in relocation
requests its reads only in a cycle at whose edge it takes a collector
(decision D5). A read that loses is retried every cycle from its collector.

2.5 Reads after write-backs
---------------------------

In its first lookup cycle each part compares every source that will be read
with every entry of the write-back pool, by slot, register and part. The
pool holds every write-back that has been accepted and not yet written or
dropped, including one accepted at the previous edge that is still being
checked and a partial write between its read and its write. The part stays
in lookup until every entry that matched has been written or dropped, and
those entries take first priority. Write-backs accepted later never hold it
(decision D4), so a stream of write-backs to one register cannot starve a
read. An operation therefore sees every write-back accepted at the same
edge as itself or earlier.

A part that waits stays in lookup, so no source in a collector or in
relocation ever waits for a write-back, and a read can serve every source
that names its bank and row without missing one (counterexample C3). The
comparison by name is sound because the run of a slot cannot change while
any of its operations or write-backs is in the block.

2.6 Output back-pressure
------------------------

The lanes stop the operand port with opnd_ready. While it is low, the output
registers and every complete collector hold their contents, new parts stop
leaving relocation once the next collector is busy, and op_ready falls once
the skid entries are taken. Write-backs are accepted and written as usual in
the meantime. wb_ready never depends on opnd_ready, so the lanes can always
drain their results while they hold the operand port. opnd_ready arrives
late in the cycle, so it only enables the load of the output registers.

opnd_ready was added to the reviewed plan. Partial writes to one bank need a
read and a write each, so under a stream of them the write-back pool fills
in about 12 cycles and wb_ready falls. Without opnd_ready the lanes had no
means to stop the operands that kept arriving (Dawn-GRF design review, row
R18).

2.7 Throughput
--------------

At peak the block accepts and delivers one three-source SIMD8 operation a
cycle, when the three sources lie in three different banks and no write-back
competes for them. SIMD16 and SIMD32 operations take two and four cycles at
the pins. The sustained rate on the mixed workload of section 14 depends
mainly on NUM_COLLECTORS and on the arbitration order above. With write-backs
first and collectors bound at lookup it fell below its limit (Dawn-GRF
design review, row R1).

3. Write-back
=============

Accepted write-backs are held in one pool of six entries in ``grf_wb``,
which takes the place of the two skid entries and four write-buffer entries
of the plan. An entry is taken at the accepting edge and keeps its data in
place in the slices until its write, so no data move between skid and
buffer. wb_ready is a register computed from the state after each edge
(decision D8). It is high in a cycle only if an entry is free, counting the
entries freed at the previous edge as still held.

Each write-back is checked in the cycle after the accepting edge against the
thread table as it stands after that edge (decision D1). The check requires
a live slot, a register below the thread's count and a part below W/8, and
the same cycle relocates the write-back to its bank and row. A write-back
that fails the check or has a mask of zero is dropped at the next edge and
writes nothing. A failing one sets its ERROR bits, also with a mask of zero.
Decision D2 drops such a write-back at the accepting edge. The RTL holds it
for the one cycle of its check, in which a part in its first lookup cycle
can match it by name, and that part then waits only until the drop. No
dropped write-back can therefore hold an operation of a new grant of its
slot (counterexample C2).

The macros have no write mask, so each 64-bit slice is handled according to
the mask bits of its two lanes, as listed below.

.. table:: Slice actions of a write-back

   ============================== ====================================================
   Mask bits of lanes 2j, 2j+1    Slice j
   ============================== ====================================================
   both set                       written with the new data
   one set                        read, merged with the new lane, written
   none set                       not written
   ============================== ====================================================

A write-back with any merged slice reads first. The read data return in the
next cycle and are loaded into the entry's lanes whose mask bits are clear
at the edge after it. From then on the entry competes for its bank as a full
write, so it writes two edges after its read at the earliest. Every slice
that a write-back writes is written at the same edge, including the whole
slices of a write-back that also merges one (decision D6), so an operation
never sees half of a granule updated. A write-back to a granule does not
start while an earlier one to that granule is unwritten, so no partial write
is lost and write-backs to one granule take effect in acceptance order.

An entry is first chosen for its bank's request (section 2.4) in the cycle
after its check and first presented in the cycle after that. A write-back
accepted at edge A therefore writes at edge A + 3 at the earliest, or reads
at A + 3 and writes at A + 5 when it merges. An entry keeps its valid bit,
its name and its hold on later write-backs to its granule until the edge at
which the macro is written. The next write-back to that granule is chosen
in the cycle after that edge, so it writes, or makes its merge read, two
edges after the earlier write at the earliest, and a merge read sees the
earlier write in the macro. A part in lookup that waits for an entry
(section 2.5) leaves lookup only after the edge that writes it.

The write data reach the macros from the lane registers of the entry that
the request names. Each slice has its own copy of the request's entry
select, so the select is one register and a 6-to-1 choice away from the
macro pins. No further write register sits between the pool and the
macros.

4. Allocator
============

4.1 Free map and search
-----------------------

Every dispatch and release field is registered at the block edge before any
decision is made, so the 610 ps input budget ends at these flip-flops. This
costs one cycle on every dispatch and release (run p1,
``runs/p1_first_placement.rst``). The allocator decides in the cycle after
the fields are registered. A release that can be accepted is taken first
(section 4.3). A dispatch then waits while a release of its slot is
registered, or is refused for its width, its register count or a live
slot, or starts a search. A refused dispatch raises
disp_ready with disp_error in the next cycle, two cycles after disp_valid
rises.

The free map (``grf_alloc``) holds one flip-flop per granule, set when the
granule is free, in 32 chunks of 32 granules. A dispatch of N = R x W/8
granules is served first fit, at the lowest base at which N granules are
free. The search is a pipeline that takes one chunk a cycle from chunk 0
upward, with the stages listed below.

.. table:: Search pipeline

   ============== =================================================================
   Stage          Work
   ============== =================================================================
   setup          N, the largest power of two 2^k not above N, and r = N - 2^k,
                  once per search
   chunk select   the chunk's 32 free-map bits into a register
   windows        the starts of N free granules inside the chunk, found as two
                  runs of 2^k free granules that start r apart, and the lengths
                  of the free runs at the bottom and the top of the chunk
   combine        the carried run length plus the bottom run, else the lowest
                  start inside the chunk, and the next carried length
   ============== =================================================================

The carried length is the free run that ends at the top of the previous
chunk, and it is the only value that passes between chunks. A run that
starts in an earlier chunk is found once the carry and the bottom run reach
N, and it has the lowest base. Starts inside a chunk are used only for N up
to 32, so a longer run is always found through the carry.

With the allocator idle, a grant raises disp_ready in the cycle listed
below, where chunk c (granules 32c to 32c + 31) holds the last granule of
the run. Cycle 0 is the cycle in which disp_valid rises.

.. table:: Dispatch cycles

   ============ ============================================================
   Cycle        Step
   ============ ============================================================
   0            request fields registered at the end of the cycle
   1            decision
   2            setup
   3 + c        chunk select of chunk c
   4 + c        windows of chunk c
   5 + c        combine of chunk c, run found
   6 + c        run registered
   7 + c        disp_ready high with disp_error low
   ============ ============================================================

The run is found at the latest in chunk 31, so disp_ready rises at most 38
cycles after disp_valid, within the 40 cycles of the interface
specification. A search that combines chunk 31 without a run ends in cycle
36, and the dispatch waits. Each completed release starts it again from the
decision. The search registers are clocked only during setup and search.

4.2 Grant and owner maps
------------------------

At the grant edge that ends the disp_ready cycle, the free-map bits of the
run are cleared and the thread-table entry (valid, width, base and register
count) is written. The allocator then writes the owner-map field of every
granule of the run with its valid bit, slot and width, and it decides no
other dispatch or release until that is done. Word w of the four owner maps
together covers granules 16w to 16w + 15. The allocator handles one such
word a cycle, in all four banks at once, from the first word of the run to
its last. A word that also holds fields outside the run takes one more
cycle, in which it is read, so that its other fields are written back
unchanged (``grf_owner_map``). Each macro access follows its step by one
cycle. A run of 512 granules spans 32 or 33 words, with at most two shared
words, so its sequence takes at most 35 cycles.

4.3 Release
-----------

A release is decided in the cycle after its fields are registered, while the
allocator is idle, setting up, searching, registering a found run (cycle
6 + c of section 4.1) or waiting with a dispatch. It is
accepted only if no operation or write-back of its slot is in the block,
including an operation or write-back that enters at the decision edge.
op_slot arrives late in the cycle, so the front end passes the entering
operation on as op_enter, and the allocator compares its slot last (run p3,
``runs/p2_release_inputs.rst``). rel_ready is then high for one cycle, two
cycles after rel_valid rises at the earliest. The slot's valid bit is
cleared at the release edge that ends that cycle, so an operation or a
write-back accepted at that edge is on a free slot.

A release accepted during a search ends the search, and one accepted in the
cycle that registers a found run drops that run before disp_ready is raised.
A release of the dispatched slot that is registered in that cycle drops the
run too, also while operations or write-backs of the slot hold it back, and
no search starts while it is registered. The search then starts again from
the decision after the release. So a release registered before the edge
that raises disp_ready is decided first, except a release of another slot
that operations or write-backs of that slot hold back. A release
registered at the edge that raises disp_ready for a grant, or later, waits
until the grant's owner-map sequence has ended and is then decided against
the new thread. The run's owner-map fields are cleared by
the sequence of section 4.2, and its free-map bits are set at the end of
that sequence, before the next dispatch is decided. A release of a free slot
changes nothing but the ERROR register.

4.4 Errors
----------

Protocol errors never change the register file or the allocation state. Each
sets a sticky bit of the ERROR register, with the outcomes given in the
interface specification. An operation on a free slot returns exactly one
part, with opnd_part 0 and opnd_error set, whatever width the slot had
before (Dawn-GRF design review, row R22).

4.5 Clearing after reset
------------------------

The owner maps and the free map are not reset. After each core reset, once
the reset synchronizer releases, the allocator runs the sequence of section
4.2 over a run of the whole map with zero fields, which writes all 64 words
of the four owner maps in 64 cycles. The sequence ends as the release of the
whole map, which sets every free-map bit. Every core handshake output stays
low until the clearing ends. op_ready and wb_ready rise one cycle after it,
and the allocator and the register port take requests from that cycle on.

5. Register port
================

The register port crosses from rp_clk to clk by a four-phase level
handshake. The rp_clk side (``grf_regport``) takes a request when rp_req is
high while its own request level and the synchronized acknowledge are low.
At that edge it raises its request level and loads rp_write, rp_addr and
bits 9 to 0 of rp_wdata into registers that hold until the next request. No
register has a writable bit above bit 9, so the write data cross as 10
bits. The request level is synchronized into clk, where ``grf_regs`` copies
the held fields once, at the start of the access, makes the access and
raises its acknowledge level. The acknowledge is synchronized back to
rp_clk, where rp_ack rises and rp_rdata is loaded from the clk-side hold
register, and only then. A reset of either side loads none of these
registers, so the held fields keep the last request through a
register-port reset. rp_ack and the request level fall at the first
rp_clk edge at which rp_req is low, and the rp_clk side takes a new request
only once it has seen the synchronized acknowledge low as well.

The held fields are copied at the earliest at the third clk edge after they
change, and every path between the two clocks is bounded to one clk period.
The crossings are listed below.

.. table:: Register-port crossings

   ======================== ================ =====================================================
   Signal                   Direction        Scheme
   ======================== ================ =====================================================
   request level            rp_clk to clk    two-flop synchronizer (``grf_sync``)
   write, address, data     rp_clk to clk    loaded with the request level, held until the next
                                             request, copied at the start of the access
   acknowledge level        clk to rp_clk    two-flop synchronizer (``grf_sync``)
   read data                clk to rp_clk    held in the clk-side hold register while the
                                             acknowledge is high
   rst_n                    pin to clk       reset synchronizer (``grf_reset_sync``)
   rp_rst_n                 pin to rp_clk    reset synchronizer (``grf_reset_sync``)
   ======================== ================ =====================================================

The clk side starts no access before the clearing of section 4.5 has ended.
An OWNER_DATA read waits until the allocator's whole owner-map sequence has
ended, including its last macro write, so it never sees a run half written.

A core reset ends any access in progress, but it does not lower the clk-side
acknowledge, which falls only when the synchronized request falls. An access
acknowledged before the reset therefore completes, and its read data survive
in the hold register. The hold register has no reset, its clock gate is left
out of the reset override and its load enable is low in reset, so data that
were acknowledged before a core reset are not overwritten while they cross
(Dawn-GRF design review, row R20). An access that was not yet acknowledged
is made again once the clearing ends, because the rp_clk side still holds
its request. Every register write is idempotent.

A register-port reset lowers the request level, and its synchronized copy
falls in clk. The clk side then abandons an access that is still waiting,
such as an OWNER_DATA read behind the allocator's owner-map writes, and it
acknowledges only a request that has stayed high since its access began
(Dawn-GRF design review, row R21).

An event that sets an ERROR bit takes priority over a write that clears it
at the same edge, so no error is lost.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The block has two clocks and two modes, listed below. Clock names in the
SDC equal their port names in both modes.

.. table:: Clocks

   ========== ==================== ========================== ==========================
   Clock      func                 shift                      Domain
   ========== ==================== ========================== ==========================
   clk        1.111 ns (900 MHz)   10 ns                      all but the register port
   rp_clk     10 ns, asynchronous  10 ns, in phase with clk   register port
   ========== ==================== ========================== ==========================

The uncertainty is 33 ps for setup and 8 ps for hold on every clock in both
modes, with 5% OCV on cells and nets. Setup is met at SS (0.63 V, 100 C)
and hold at SS and FF. The mode func holds scan_en at 0. In shift the tester
drives both clocks in phase, and scan_en is timed as an input with the
shift-mode budget, so that its tree is timed rather than held.

6.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Both stages are DFFASRHQNx1 and neither is
scanned. Every other flip-flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. Each handshake output (disp_ready,
rel_ready, op_ready, wb_ready, opnd_valid and rp_ack) is gated by its
domain's synchronizer output, so it falls with the reset pin and no port
accepts a transfer while the logic behind it is in reset.

A core reset drops every operation, write-back, dispatch and release in
flight, clears the thread table, the error register and OWNER_SEL, and
frees every granule. The register file keeps its contents, and a register
reads undefined data until it is written. A register-port reset affects
only ``grf_regport`` and the clk-side handling of section 5. The clk-side
acknowledge level of the register port has no reset and follows the
synchronized request (section 5).

6.3 Clock gates
---------------

The clock gates are ICGs behind the ``grf_clock_gate`` wrapper, with their
test enable on scan_en. Each is enabled while its domain's reset is
asserted, so gated registers see the synchronous reset. The exceptions are
the four gates of the registers that cross between clk and rp_clk (section
5): the held request fields and rp_rdata on the rp_clk side, and the copy of
the held fields and the read-data hold register on the clk side. None of
these registers has a reset value, and each loads only within the
handshake, so that no register loads a bus of the other clock while its own
reset is asserted.
The macro clocks are gated while a bank or owner map is idle.

7. Memories
===========

The 256x256 bank shape is withdrawn in the new SRAM release. Each bank is
built from four fakeram_256x64 macros side by side, one per 64-bit slice,
and it has one fakeram7_64x28 owner map, which makes 16 plus 4 macros. The
two macros are listed below. Their figures come from a typical-only Liberty
and are estimates.

.. table:: SRAM macros

   ================ ======== ================= ======= ============================ =============================
   Macro            Words    Size (um)         Count   Use                          Clock to output, setup (TT)
   ================ ======== ================= ======= ============================ =============================
   fakeram_256x64   256x64   16.72 x 42.00     16      one slice of a bank          218 ps, 50 ps
   fakeram7_64x28   64x28    14.63 x 6.00      4       owner map of a bank          218 ps, 50 ps
   ================ ======== ================= ======= ============================ =============================

The kit set-up script (``flow/kit.sh``) copies the views that the flow needs
from the ASAP7 platform into ``build/kit``, leaves out every view of
fakeram7_256x256, and fails if any such view is found in the copy. Every
flow step reads that copy, and no view of fakeram7_256x256 is used anywhere.

The kit's simulation model of fakeram_256x64 ORs new data into the old word,
and fakeram7_64x28 ships as an empty stub. The project therefore has its own
models of both macros (``models/``), which the sign-off configuration names
as their models. Read data are undefined after a write, and the design uses
them only in the cycle after a read. The macros have no write mask (section
3), and the owner maps are not reset (section 4.5).

8. Units
========

The RTL has one module per file. SRAMs, clock gates and synchronizers sit
behind wrappers (``grf_sram_256x64``, ``grf_sram_64x28``,
``grf_clock_gate``, ``grf_sync`` and ``grf_reset_sync``). The other modules
are listed below.

.. table:: Modules

   ==================== ==================================================================
   Module               Function
   ==================== ==================================================================
   dawn_grf             top level, port map and wiring only
   grf_op_front         input register and two skid entries, op_ready, lookup with
                        relocation and range check, hazard compare, part split
   grf_thread_table     16 entries of valid, width, base and register count
   grf_alloc            input registers, free map, first-fit search, grant, release,
                        owner-map sequence and clearing
   grf_owner_map        four owner-map macros with read-modify-write of 7-bit fields,
                        register-port reads after the allocator's sequence
   grf_reloc            base, register, part and width to bank and row, with range
                        check, for operations and write-backs
   grf_bank_arb         collector binding in ring order, bank arbitration, SRAM address,
                        enable and write select
   grf_collector        control of one operand collector
   grf_slice            data path of one 64-bit slice: bank read mux into every collector,
                        operand storage, output register, write-back entry data and merge
   grf_bank             four SRAM wrappers of one bank and the bank's clock gate
   grf_wb               write-back pool of six entries, check and relocation, first
                        priority, full and partial write sequencing
   grf_out              delivery of complete collectors to the operand outputs in order
   grf_regport          rp_clk side of the register port
   grf_regs             clk side of the register port, register map and owner-map read-back
   ==================== ==================================================================

9. Size
=======

The block was planned at 48,000 placed instances, counting taps, buffers and
the clock tree and leaving out fill. The plan's estimate of the synthesized
logic with four collectors is listed below.

.. table:: Size estimate, four collectors

   ========================================== ============= ========
   Part                                       Flip-flops    Gates
   ========================================== ============= ========
   free map and allocator                     1,100         5,000
   thread table, front end and skid           600           2,200
   collectors, 4 x 3 x 256 bits               3,100         8,800
   output registers and mux                   800           1,000
   write-back skid, write buffer and merge    1,900         2,500
   arbiter, relocation, register port, misc.  300           2,500
   total                                      7,800         22,000
   ========================================== ============= ========

The first synthesis of the full RTL with four collectors (run p1,
``runs/p1_first_placement.rst``) gave the cell counts below.

.. table:: First synthesis, four collectors

   ============================== ============
   Cells                          Count
   ============================== ============
   flip-flops                     7,846
   clock gates                    152
   reset-synchronizer cells       4
   buffers inserted by ABC        5,777
   other logic cells              29,874
   SRAM macros                    20
   total                          43,673
   ============================== ============

The flip-flops match the estimate, and the other logic exceeds it by about a
third before the ABC buffers are counted. Placement in run p3 holds 49,176
instances without fill, of which 7,162 are tap and end cells. Hold buffers
are still to come with the clock tree, at about five on each of the 1,328
SRAM inputs (the macro hold time is 50 ps typical).

NUM_COLLECTORS sets the size. Each collector adds about 800 flip-flops and
2,200 gates (768 bank-mux bits and its share of the output mux). The rule is
to set NUM_COLLECTORS between 2 and 6 to the value whose placed count comes
nearest 48,000, among the values whose benches meet every throughput and
latency limit, and to correct the planned size if no value reaches it.
Logic is never added or cut to reach it.

NUM_COLLECTORS stays 4. Three collectors give 0.764 operations per cycle in
the cycle model and 0.756 to 0.768 in the RTL's own workload run (run m2),
below the throughput limit of section 14. Four is therefore the smallest
setting whose workload run meets the limit, and five or six would move the
placed count further above 48,000. With lanes that hold operands while
write-backs wait, no setting from three to six reaches 0.8 on release 1.2
(section 2.4), and another count would not restore the limit. The planned
size is corrected to about 49,000 placed instances before the clock tree.
Hold buffers and the clock tree will add to it, and the figure after
routing will be recorded in runs/.

10. Floorplan and clocking
==========================

10.1 Outline
------------

The outline is a rectangle with the east edge 1.4 times the north edge. The
starting utilization is 46%, which is low because the crossbar is bound by
wiring. The floorplan script derives the outline from the synthesized cell
area as listed below (run p1).

.. table:: Outline

   ================================ ================================= ===============
   Item                             Derivation                        Value
   ================================ ================================= ===============
   bank macros                      16 x 16.72 um x 42.00 um          11,236 um2
   owner-map macros                 4 x 14.63 um x 6.00 um            351 um2
   standard cells                   first synthesis                   6,126 um2
   core area                        (11,587 + 6,126) / 0.46           38,507 um2
   north edge                       square root of (38,507 / 1.4)     165.8 um
   east edge                        1.4 x 165.8 um                    232.2 um
   ================================ ================================= ===============

The outline is fixed at RTL freeze.

10.2 Stripes and macros
-----------------------

Slice j of all four banks feeds only lanes 2j and 2j+1. Each slice is
therefore a horizontal stripe that holds its four macros at the west, its
collector storage, output registers and write-back register at the east, and
its lanes' pins on the east edge. The 768-bit crossbar splits into four
192-bit crossbars that never leave their stripe, and only control crosses
between stripes.

From north to south the core holds slice 0, slice 1, the control spine,
slice 2 and slice 3. The 16 bank macros form a 4 by 4 grid whose rows are
the slices and whose columns are banks 0 to 3 from west to east. Every macro
is mirrored (MY) so that its pins, which the macro has on its west side,
face east. Each column has a channel of about 9 um on its east side for pin
access and hold buffers. A stripe is a 42 um macro row and a channel of
about 8 um, so the four stripes take 200 um of the 232 um core height and
the spine gets about 32 um. The four columns with their channels take about
103 um of the 166 um width, which leaves about 63 um at the east of each
stripe for its slice logic. The spine holds the allocator, thread table,
arbiter, collector control, register port and the four owner maps, so the
SRAM addresses and collector enables cross at most two stripes. The Dawn-GRF
memory map gives the place of every macro.

10.3 Pins
---------

The east edge carries 1,058 signals on M4 and M6. Each lane has 129 pins in
this order: its 32 bits of opnd_src0, opnd_src1, opnd_src2 and wb_data, then
wb_mask[i]. The lanes run from north to south, lanes 2j and 2j+1 beside
stripe j. The 26 shared control pins (opnd_valid, opnd_ready, opnd_tag,
opnd_part, opnd_error, wb_valid, wb_ready, wb_slot, wb_reg and wb_part) sit
between lanes 3 and 4, beside the spine. The pin pitch is derived below.

.. table:: East-edge pin pitch

   ===================================== ======================================= ============
   Item                                  Derivation                              Value
   ===================================== ======================================= ============
   signals                               8 x 129 + 26                            1,058
   pins per layer                        1,058 / 2                               529
   largest pitch per layer               232 um / 529                            0.439 um
   common track grid of M4 and M6        multiple of 0.048 um and 0.064 um       0.192 um
   pitch per layer                       2 x 0.192 um                            0.384 um
   pins in turn on M4 and M6, edge pitch 0.384 um / 2                            0.192 um
   two lanes, one stripe                 258 x 0.192 um                          49.5 um
   control pins, spine                   26 x 0.192 um                           5.0 um
   edge length used                      1,058 x 0.192 um                        203 um
   ===================================== ======================================= ============

The two lanes of a stripe thus fit its 50 um height. Dispatch, release,
decoded operations, clk and rst_n enter on the north edge over the north
stripes. The register port, rp_clk and rp_rst_n enter the spine from the
west edge, and the scan ports sit on the south edge.

10.4 Clocking
-------------

clk enters on the north edge, and its tree reaches the slices through the
spine. Each bank's four macros and each owner map are clocked through their
own clock gate, enabled only for an access. The port registers on the east
edge are clocked near the mean arrival of the tree, because the port budgets
are counted from it. rp_clk enters on the west edge and clocks only the
register-port logic in the spine.

11. Power grid
==============

The grid uses M1 and M2 rails along the cell rows, M5 and M6 straps that
also reach the macros' M4 supply pins, M7 straps, and an M8 and M9 mesh.
Only the mesh carries power above M7, and the block's supply pins are on M9.
Signals route on M1 to M7.

The static IR drop is limited to 2% of VDD on each rail, which is 12.6 mV at
the SS supply of 0.63 V. The block is flat, so the whole budget belongs to
this level. For IR analysis each fakeram_256x64 draws 3 mW and each
fakeram7_64x28 0.5 mW, all active at once, which is 50 mW, with the logic at
the workload's activity. Note that sign-off adds these figures to each
macro's Liberty power, which already holds about 2.4 mW of clock power at
900 MHz when the macro clock runs every cycle. The analysed load therefore
bounds the specified one from above.

12. Timing budget
=================

A register-to-register path at clk has 1,111 ps less the 33 ps setup
uncertainty, which is 1,078 ps. A port path has that time less its outside
delay. The estimates below are at SS with the derates of section 6.1. The
SRAM figures rest on a typical-only Liberty with a 10% derate, so they are
estimates. The rows whose contents changed in the RTL give the placed
result of run p3 with ideal clocks instead of an estimate.

.. table:: Timing budget

   ============== ======================================================= ============== =========================
   Path           Contents                                                Needed         Available
   ============== ======================================================= ============== =========================
   lookup         thread-table read by slot, 10-bit add, bank rotation,   met (p3)       1,078 ps
                  range check, compare with six write-back entries
   relocate       registered bank and row, collector binding, conflict    7.53 ps short  1,078 ps
                  check, row select, wire to the farthest macro, SRAM     (p3)
                  setup (55 ps derated)
   read           SRAM clock to output (240 ps derated), up to 190 um of  about 600 ps   1,078 ps
                  wire from bank 0 to the far collector, fan-out to
                  3 x NUM_COLLECTORS inputs, bank mux, setup
   drive          collector, NUM_COLLECTORS to 1 mux, output register     about 250 ps   1,078 ps
   allocator      search stages, dispatch and release decisions           met (p3)       1,078 ps
   opnd\_, wb\_   register to pin or pin to register                      about 150 ps   1,078 - 390 = 688 ps
   op\_           register to pin or pin to register                      about 150 ps   1,078 - 500 = 578 ps
   disp\_, rel\_  pin to the allocator's input registers                  about 150 ps   1,078 - 610 = 468 ps
   rp\_           register to pin or pin to register, at rp_clk           about 150 ps   10,000 - 33 - 4,000 = 5,967 ps
   ============== ======================================================= ============== =========================

Of the east inputs, opnd_ready has the largest load, since it holds the
output registers and every complete collector. Long paths are fixed in the
RTL until placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, is within 5% of the period, which run p3 reaches. Its one
failing endpoint is the chip enable of the bank 3, slice 3 macro.

The block is also binned at 1 GHz (level dawn_grf_1g), with the same
netlist and layout. The neighbours' delays at the pins do not shrink with
the clock, so every port budget keeps its value in ns, and the flow closes
against the 1 GHz constraints, which are at least as tight as the 900 MHz
ones on every bar. The table below gives what each path class has left at
that grade.

.. table:: Timing budget at 1 GHz

   ============== ================================================= =========================
   Path           Outside delay                                     Available
   ============== ================================================= =========================
   register       none                                              1,000 - 33 = 967 ps
   opnd\_, wb\_   390 ps                                            577 ps
   op\_           500 ps                                            467 ps
   disp\_, rel\_  610 ps                                            357 ps
   other ports    611.1 ps (55% of the 900 MHz period)              355.9 ps
   rp\_           4,000 ps at rp_clk                                5,967 ps
   ============== ================================================= =========================

The port skew limit is 5% of the period, 50.0 ps against 55.6 ps at 900
MHz.

13. Test
========

Full scan uses eight chains, each holding one eighth of the scanned
flip-flops, and balanced within 5%. With four collectors the chains hold 980
or 981 flip-flops each (run p1). The chains are stitched by location after
global placement. Flip-flops are swapped to SDFHx* by an odb script. SDFH
has only a QN output, so every stage inverts, and a chain of odd length
returns its input pattern inverted. The reset synchronizers are not scanned,
and no chain ends on the first stage of a data synchronizer. The
register-port flip-flops on rp_clk form the tail of chain 7 behind a lockup
latch. Every clock gate has its test enable on scan_en. In the RTL, scan_en
and the scan ports are present and scan_out is tied low, and the sign-off
configuration lists them as inserted.

14. Verification
================

A SystemVerilog reference model of allocation, relocation, storage and
release was written before the RTL, and the self-checking testbench uses it
as its scoreboard. The bench runs are listed below. Every run passes on the
RTL (Dawn-GRF testbench test plan).

.. table:: Bench runs

   ============== =====================================================================
   Run            Checks
   ============== =====================================================================
   smoke          dispatch, operations, write-backs and release of a few threads
   latency        conflict-free latency, also after SIMD16 and SIMD32 operations, and
                  peak throughput
   workload       sustained throughput on the mixed workload, activity for power
   hazards        reads of granules with write-backs in the pool or between the read
                  and the write of a merge
   alloc          first fit, fragmentation, waiting dispatches and releases
   regport        every register, owner-map read-back
   reset_core     core reset alone, in mid-traffic, and an access in the first cycle
                  after it
   reset_rp       register-port reset alone, in mid-traffic, and an access in the first
                  cycle after it
   errors         every protocol error and its outcome
   backpressure   opnd_ready low with write-backs stalled, write-back starvation
   random         random traffic against the reference model
   ============== =====================================================================

The figures, their limits and the results with four collectors and the
reserve cycle unused are listed below.

.. table:: Figures

   ======================================= ========== ========= ======== ==================================
   Figure                                  Run        Limit     Result   Sign-off name
   ======================================= ========== ========= ======== ==================================
   SIMD8-equivalent operations per cycle   workload   0.8 min   0.847    bench_ops_per_cycle
   peak operations per cycle               latency    1.0 min   1.000    bench_peak_ops_per_cycle
   longest conflict-free SIMD8 latency     latency    5 max     4        bench_max_operand_latency_cycles
   ======================================= ========== ========= ======== ==================================

The workload run prints ``FIGURE ops_per_cycle`` over at least 5,000 cycles.
Its mix is 16 threads of widths 8, 16 and 32 (8, 4 and 4 threads) that fill
at least 75% of the granules. Operations follow back to back on random live
threads, with three, two and one sources at 1/2, 1/3 and 1/6 and registers
uniform over each thread's count. One write-back follows each delivered part
eight cycles later, with a random partial mask on a quarter of them. Only
the latency run prints ``FIGURE operand_latency_cycles`` and ``FIGURE
peak_ops_per_cycle``, the latter over a back-to-back stream of conflict-free
three-source SIMD8 operations without write-backs.

The cycle model in ``model/cycle`` measured throughput for each
NUM_COLLECTORS before the RTL, with the rules as planned. It now follows
release 1.2's rules (a collector held three cycles, a part that meets a
pending write-back waiting in lookup, one merge read a cycle, one pool of
six write-back entries with a registered request per bank). On the workload
run's stream it moves every part and write-back at the same edge as the RTL
at three, four and five collectors (run m2). The workload run's figure is
a window figure and not a sustained rate. With lanes that lower opnd_ready
while more than four write-backs are overdue, four collectors give 0.755
to 0.767 on the RTL (in a copy of the testbench) and 0.762 in the model,
below the limit above. A write-back is overdue from the cycle in which the
lanes could first present it, eight cycles after its part, until it is
accepted. Two small Murphi models in ``model/murphi`` check
the dispatch, operation, write-back and release protocol, and the operand
and write-back pipeline cycle by cycle, for ownership, data, order and
deadlock. They run with ``make model`` outside CI.

The project's own scripts cover a scan shift simulation through every chain,
a four-state Icarus run in which no control output is unknown after reset,
the placed-floorplan check in CI (utilization, keep-outs, pin sides and
order, macro orientation, chains and routing layers), the instance count, the
SLVT share of at most 25% of cells, and the absence of fakeram7_256x256 from
every view. Two directed benches at the ports add the write-back hazards
(tests/hazard.sh) and the order of a release just before a grant and of a
register-port reset at the end of the clearing (tests/order.sh).
