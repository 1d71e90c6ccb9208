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
behind them.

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
   E0 to E1   lookup      thread-table read by slot, split into SIMD8 parts, register
                          offsets, range check, compare with unwritten write-backs
   E1 to E2   relocate    base plus offset, bank and row, conflict check against
                          pending reads and write-backs, collector binding, SRAM
                          address select to the macro pins
   E2 to E3   read        SRAM access, bank mux in each slice, capture in the collector
   E3 to E4   drive       oldest complete collector to the output registers
   ========== =========== =============================================================

Relocation, the bank-conflict check and the SRAM address select share one
cycle. Lookup splits a SIMD16 or SIMD32 operation into two or four SIMD8
parts, one a cycle, in increasing part order.

2.2 Latency
-----------

With opnd_ready high and no bank conflict, a SIMD8 operation accepted at E0
is at the operand pins from E4. The latency limit of five cycles leaves one
cycle in reserve. That cycle may be spent on a register after the SRAM
outputs if placed timing of the read stage needs one. The register holds
every collector a cycle longer, so it is used only if the throughput limits
of section 14 still pass with it.

A multi-part operation holds lookup for one cycle per part. A SIMD8
operation accepted one edge after a SIMD32 operation would therefore wait
three cycles behind it and reach the pins seven cycles after its own E0. To
avoid this, a 16-entry copy of each slot's width is kept at the input, and
op_ready falls at the edge that accepts a SIMD16 or SIMD32 operation for the
one or three cycles that its further parts need. The next operation is then
accepted at the edge on which the last part leaves lookup, and it reaches
the pins four cycles later.

op_ready is a register and falls a cycle after the front end fills. A
two-entry skid buffer behind the input register holds the operations that
arrive while no collector can take them.

2.3 Collectors
--------------

Each of the NUM_COLLECTORS collectors holds one SIMD8 part: its tag and part
index, and for each source the bank, the row, a pending flag and 256 bits of
operand storage. The control of a collector is in ``grf_collector`` and its
storage is spread over the four ``grf_slice`` instances. A part takes a free
collector as it leaves relocation. The collector is free again in the cycle
in which its operands move to the output registers, and the next part can
take it at that edge. Without a bank conflict a collector is therefore held
for two cycles, and the further collectors serve parts whose reads lose
arbitration or wait on a write-back, and parts held by opnd_ready. Complete
collectors drain in acceptance order, one part a cycle.

2.4 Bank arbitration
--------------------

Each bank makes one access a cycle, which reads or writes its four slices at
one row. ``grf_bank_arb`` grants each bank to the first of these that wants
it:

1. the write of a partial write-back, two cycles after its read
2. a write-back with first priority, oldest first, which is any write-back
   while the write buffer is full, one that a read waits on (section 2.5),
   and one that has lost 16 bank cycles
3. the read of the oldest collector with a pending source in the bank, and
   after the collectors the part leaving relocation
4. any other write-back in the buffer, oldest first

One read serves every pending source, in every collector and in relocation,
that names the same bank and row. A read that loses is retried every cycle
from its collector. The count of lost cycles applies to a full write and to
the read of a partial write, whose write then follows at its fixed time.
A stream of reads to one bank therefore cannot hold a write-back back
indefinitely, and a release that waits for it completes.

2.5 Reads after write-backs
---------------------------

During lookup each source is compared by slot, register and part with every
write-back that has been accepted and not yet written: the two skid entries,
the four write-buffer entries and a partial write between its read and its
write. A source that matches is not read until the youngest matching
write-back has been written, and that write-back takes first priority. An
operation therefore sees every write-back accepted at the same edge as
itself or earlier. The comparison by name is sound because the run of a slot
cannot change while any of its operations or write-backs is in the block.

2.6 Output back-pressure
------------------------

The lanes stop the operand port with opnd_ready. While it is low, the output
registers and every complete collector hold their contents, new parts stop
leaving relocation once no collector is free, and op_ready falls once the
skid buffer is full. Write-backs are accepted and written as usual in the
meantime. wb_ready never depends on opnd_ready, so the lanes can always
drain their results while they hold the operand port.

opnd_ready was added to the reviewed plan. Partial writes to one bank need a
read and a write each, so under a stream of them the write buffer and skid
fill in about 12 cycles and wb_ready falls. Without opnd_ready the lanes had
no means to stop the operands that kept arriving (Dawn-GRF design review,
row R18).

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

wb_ready is a register, and a two-entry skid buffer takes the write-backs
accepted in the cycle in which it lags. Each accepted write-back is checked
against the thread table, relocated to a bank and row, and placed in the
four-entry write buffer (``grf_wb``). A write-back that fails the check or
has a mask of zero writes nothing. wb_ready falls when the two skid entries
and the four write-buffer entries are all taken.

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

A write-back with any merged slice reads at one edge and writes two edges
later, because the read data return in the first cycle and are merged in the
second. Every slice that a write-back writes is written at the same edge, so
an operation never sees half of a granule updated. A write-back to a granule
does not start while an earlier one to that granule is unwritten, so no
partial write is lost and write-backs to one granule take effect in
acceptance order.

4. Allocator
============

4.1 Free map and search
-----------------------

The free map (``grf_alloc``) holds one flip-flop per granule, set when the
granule is free. A dispatch of N = R x W/8 granules is served first fit, at
the lowest base at which N granules are free. The search reads 32 granules
a cycle from granule 0 upward, and it carries from one chunk to the next the
length of the free run that ends the chunk. The carried length is the only
value that passes between chunks, so the search is pipelined in two stages
with one chunk entering each cycle. The first stage forms the length of the
free run ending at each bit of the chunk, and the carry. The second compares
these lengths with N and encodes the lowest base. A full pass takes 32
cycles plus the two stages. A request that does not fit waits, and each
completed release starts a new search.

4.2 Grant and owner maps
------------------------

At the edge of a grant the free-map bits of the run are cleared, the
thread-table entry (valid, width, base and size) is written, and disp_ready
rises with disp_error low. The allocator then writes the owner-map field of
every granule of the run with its valid bit, slot and width, and it takes no
other request or release until that is done. The four owner maps are
written at once, one word per bank a cycle. A word that also holds fields
outside the run is read and merged first (``grf_owner_map``). A run of 512
granules covers 128 or 129 rows, which is at most 33 words in each bank.

4.3 Release
-----------

A release is accepted only when no operation or write-back of its slot is
left in the block and the allocator is not writing owner maps. The slot's
valid bit is cleared at the accepting edge, so an operation accepted at the
same edge is on a free slot. The run's free-map bits are then set again and
its owner-map fields cleared, before the next dispatch is decided.

4.4 Errors
----------

Protocol errors never change the register file or the allocation state. Each
sets a sticky bit of the ERROR register, with the outcomes given in the
interface specification. An operation on a free slot returns exactly one
part, with opnd_part 0 and opnd_error set, whatever width the copy at the
input still holds for the slot (Dawn-GRF design review, row R22).

4.5 Clearing after reset
------------------------

The owner maps are not reset. After each core reset, once the reset
synchronizer releases, the allocator writes zero to every owner-map word, in
all four banks at once, which takes 64 cycles. Every core handshake output
stays low and the register port is not acknowledged until the clearing ends.

5. Register port
================

The register port crosses from rp_clk to clk by a four-phase level
handshake. The rp_clk side (``grf_regport``) takes rp_req with rp_write,
rp_addr and rp_wdata into registers, and it holds them and its request level
until the access is acknowledged. The request level is synchronized into
clk, where ``grf_regs`` makes the access from the held address and data and
raises its acknowledge level. The acknowledge is synchronized back to
rp_clk. The held address and data must reach the clk registers within one
clk period, because the synchronized request can arrive two clk edges after
they change. The crossings are listed below.

.. table:: Register-port crossings

   ======================== ================ =====================================================
   Signal                   Direction        Scheme
   ======================== ================ =====================================================
   request level            rp_clk to clk    two-flop synchronizer (``grf_sync``)
   write, address, data     rp_clk to clk    loaded with the request level and held until the
                                             acknowledge is seen
   acknowledge level        clk to rp_clk    two-flop synchronizer (``grf_sync``)
   read data                clk to rp_clk    held in the clk-side hold register while the
                                             acknowledge is high
   rst_n                    pin to clk       reset synchronizer (``grf_reset_sync``)
   rp_rst_n                 pin to rp_clk    reset synchronizer (``grf_reset_sync``)
   ======================== ================ =====================================================

rp_rdata is loaded from the hold register when rp_ack rises, and only then.
rp_ack falls after rp_req has fallen, and the rp_clk side takes a new request
only once it has seen the synchronized acknowledge low as well. A reset of
either side alone therefore leaves the handshake recoverable.

A core reset lowers the clk-side acknowledge and ends any access in
progress. The rp_clk side still holds its request, so the access is made
again once the owner maps have been cleared. Every register write is
idempotent. The hold register has no reset, its clock gate is left out of
the reset override and its load enable is low in reset, so data that were
acknowledged before a core reset are not overwritten while they cross
(Dawn-GRF design review, row R20). If the rp_clk side has already raised
rp_ack when the repeated access is acknowledged, that second acknowledge is
ignored.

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
only ``grf_regport`` and the clk-side handling of section 5.

6.3 Clock gates
---------------

The clock gates are ICGs behind the ``grf_clock_gate`` wrapper, with their
test enable on scan_en. Each is enabled while its domain's reset is
asserted, so gated registers see the synchronous reset. The one exception is
the gate of the read-data hold register of the register port (section 5).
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
   grf_op_front         input register and skid, width copy for op_ready, thread-table
                        lookup, part split, collector binding in order
   grf_thread_table     16 entries of valid, width, base and size, with read ports for
                        operations, write-backs, release and the register port
   grf_alloc            free map, first-fit search, grant, release, owner-map sequencing
                        and clearing
   grf_owner_map        four owner-map macros with read-modify-write of 7-bit fields
   grf_reloc            base, register, part and width to bank and row, with range check
   grf_bank_arb         bank-conflict check, SRAM address, enable and write select
   grf_collector        control of one operand collector
   grf_slice            data path of one 64-bit slice: bank read mux into every collector,
                        operand storage, output register, write-back data and merge
   grf_bank             four SRAM wrappers of one bank
   grf_wb               write-back skid, write buffer, relocation, full and partial write
                        sequencing, hazard compare
   grf_out              delivery of complete collectors to the operand outputs in order
   grf_regport          rp_clk side of the register port
   grf_regs             clk side of the register port, register map and owner-map read-back
   ==================== ==================================================================

9. Size
=======

The block is planned at 48,000 placed instances, counting taps, buffers and
the clock tree and leaving out fill. The estimate of the synthesized logic
with four collectors is listed below, and it is checked at the first
synthesis.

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

Placement adds about 18,000 instances to these 29,800 cells. The largest
share is hold buffers, about five on each of the 1,328 SRAM inputs (the macro
hold time is 50 ps typical), which is about 6,600. Taps, placement buffers
and the clock tree make up the rest.

NUM_COLLECTORS sets the size. Each collector adds about 800 flip-flops and
2,200 gates (768 bank-mux bits and its share of the output mux). After the
first synthesis and placement, NUM_COLLECTORS is set between 2 and 6 to the
value whose placed count comes nearest 48,000, among the values whose
benches meet every throughput and latency limit. If no value reaches the
planned size, the size in this section is corrected. Logic is never added or
cut to reach it.

10. Floorplan and clocking
==========================

10.1 Outline
------------

The outline is a rectangle with the east edge 1.4 times the north edge. The
starting utilization is 46%, which is low because the crossbar is bound by
wiring. The size of the outline is derived below.

.. table:: Outline

   ================================ ================================= ===============
   Item                             Derivation                        Value
   ================================ ================================= ===============
   bank macros                      16 x 16.72 um x 42.00 um          11,236 um2
   owner-map macros                 4 x 14.63 um x 6.00 um            351 um2
   standard cells                   estimate of section 9             about 6,000 um2
   core area                        (11,587 + 6,000) / 0.46           about 38,230 um2
   north edge                       square root of (38,230 / 1.4)     about 165 um
   east edge                        1.4 x 165 um                      about 231 um
   ================================ ================================= ===============

The outline is recomputed from the first placement and fixed at RTL freeze.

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
about 8 um, so the four stripes take 200 um of the 231 um core height and
the spine gets about 31 um. The four columns with their channels take about
103 um of the 165 um width, which leaves about 62 um at the east of each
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
   largest pitch per layer               231 um / 529                            0.437 um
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
estimates.

.. table:: Timing budget

   ============== ======================================================= ============ =========================
   Path           Contents                                                Needed       Available
   ============== ======================================================= ============ =========================
   relocate       register, 10-bit add, bank rotation, conflict check,    about 720 ps 1,078 ps
                  row select, wire to the farthest macro, SRAM setup
                  (55 ps derated)
   read           SRAM clock to output (240 ps derated), up to 190 um of  about 600 ps 1,078 ps
                  wire from bank 0 to the far collector, fan-out to
                  3 x NUM_COLLECTORS inputs, bank mux, setup
   drive          collector, NUM_COLLECTORS to 1 mux, output register     about 250 ps 1,078 ps
   allocator      each of the two search stages                           about 800 ps 1,078 ps
   opnd\_, wb\_   register to pin or pin to register                      about 150 ps 1,078 - 390 = 688 ps
   op\_           register to pin or pin to register                      about 150 ps 1,078 - 500 = 578 ps
   disp\_, rel\_  register to pin or pin to register                      about 150 ps 1,078 - 610 = 468 ps
   rp\_           register to pin or pin to register, at rp_clk           about 150 ps 10,000 - 33 - 4,000 = 5,967 ps
   ============== ======================================================= ============ =========================

Of the east inputs, opnd_ready has the largest load, since it holds the
output registers and every complete collector. Long paths are fixed in the
RTL until placed timing at SS, with scan flops, clock gates, OCV and
uncertainty, is within 5% of the period.

13. Test
========

Full scan uses eight chains, each holding one eighth of the scanned
flip-flops, about 975 with four collectors, and balanced within 5%. The
chains are stitched by location after global placement. Flip-flops are
swapped to SDFHx* by an odb script. SDFH has only a QN output, so every
stage inverts, and a chain of odd length returns its input pattern inverted.
The reset synchronizers are not scanned, and no chain ends on the first
stage of a data synchronizer. The register-port flip-flops on rp_clk form the
tail of chain 7 behind a lockup latch. Every clock gate has its test enable
on scan_en. In the RTL, scan_en and the scan ports are present and scan_out
is tied low, and the sign-off configuration lists them as inserted.

14. Verification
================

A SystemVerilog reference model of allocation, relocation, storage and
release is written before the RTL, and the self-checking testbench uses it
as its scoreboard. The bench runs are listed below.

.. table:: Bench runs

   ============== =====================================================================
   Run            Checks
   ============== =====================================================================
   smoke          dispatch, operations, write-backs and release of a few threads
   latency        conflict-free latency, also after SIMD16 and SIMD32 operations, and
                  peak throughput
   workload       sustained throughput on the mixed workload, activity for power
   hazards        reads of granules with write-backs in the skid, buffer or merge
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

The figures and their limits are listed below.

.. table:: Figures

   ======================================= ========== ========= ==================================
   Figure                                  Run        Limit     Sign-off name
   ======================================= ========== ========= ==================================
   SIMD8-equivalent operations per cycle   workload   0.8 min   bench_ops_per_cycle
   peak operations per cycle               latency    1.0 min   bench_peak_ops_per_cycle
   longest conflict-free SIMD8 latency     latency    5 max     bench_max_operand_latency_cycles
   ======================================= ========== ========= ==================================

The workload run prints ``FIGURE ops_per_cycle`` over at least 5,000 cycles.
Its mix is 16 threads of widths 8, 16 and 32 (8, 4 and 4 threads) that fill
at least 75% of the granules. Operations follow back to back on random live
threads, with three, two and one sources at 1/2, 1/3 and 1/6 and registers
uniform over each thread's count. One write-back follows each delivered part
eight cycles later, with a random partial mask on a quarter of them. Only
the latency run prints ``FIGURE operand_latency_cycles`` and ``FIGURE
peak_ops_per_cycle``, the latter over a back-to-back stream of conflict-free
three-source SIMD8 operations without write-backs. If NUM_COLLECTORS is not
4, the four-collector throughput is also recorded in runs/.

The cycle model in ``model/cycle`` applies the rules of section 2 and
measures throughput for each NUM_COLLECTORS before the RTL. Two small Murphi
models in ``model/murphi`` check the dispatch, operation, write-back and
release protocol, and the operand and write-back pipeline cycle by cycle,
for ownership, data, order and deadlock. They run with ``make model``
outside CI.

The project's own scripts cover a scan shift simulation through every chain,
a four-state Icarus run in which no control output is unknown after reset,
the placed-floorplan check in CI (utilization, keep-outs, pin sides and
order, macro orientation, chains and routing layers), the instance count, the
SLVT share of at most 25% of cells, and the absence of fakeram7_256x256 from
every view.
