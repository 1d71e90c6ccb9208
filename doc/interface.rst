.. ----------------------------------------------------------------------------
.. interface.rst  Ports, protocols and registers of dawn_grf
.. ----------------------------------------------------------------------------

=========================================
Dawn-GRF interface specification
=========================================

1. Design
=========

``dawn_grf`` is the general register file and thread allocator of one
execution unit. It holds 1,024 granules of 256 bits in four banks and
serves 16 thread slots. A dispatcher binds a thread to a slot and the block
allocates a contiguous run of granules for it. The thread's decoded
operations read up to three sources, the eight 32-bit lanes write results
back, and a release at the thread's end frees the run. This document gives
what is seen at the ports and in the registers, fully enough to verify the
block from. The thread life cycle follows "Pangaea: A Tightly-Coupled IA32
Heterogeneous Chip Multiprocessor" (PACT 2008), sections 3 and 4.1.

Every handshake transfers at a rising edge of its clock at which valid and
ready are both high. A sender holds valid and every field of the transfer
stable until the transfer. Every output is driven from a register, and each
handshake output (the readies, opnd_valid and rp_ack) is also gated by its
domain's reset (section 9).

2. Ports
========

The ports are listed below by interface. Budgets are the outside delay,
counted from the mean clock arrival at the registers.

.. table:: Port list

   =============== ===== ======= ===== ========= ================================================
   Port            Dir   Width   Edge  Clock     Function
   =============== ===== ======= ===== ========= ================================================
   clk             in    1       N               core clock, 900 MHz
   rst_n           in    1       N               core reset, active low, asserted asynchronously
   disp_valid      in    1       N     clk       dispatch request
   disp_ready      out   1       N     clk       dispatch decided (one-cycle pulse)
   disp_slot       in    4       N     clk       thread slot
   disp_width      in    2       N     clk       0 SIMD8, 1 SIMD16, 2 SIMD32, 3 refused
   disp_regs       in    8       N     clk       register count, 1 to 128
   disp_error      out   1       N     clk       request refused, qualified by disp_ready
   rel_valid       in    1       N     clk       release request
   rel_ready       out   1       N     clk       release accepted (one-cycle pulse)
   rel_slot        in    4       N     clk       slot to release
   op_valid        in    1       N     clk       decoded operation
   op_ready        out   1       N     clk       operation can be accepted
   op_slot         in    4       N     clk       thread slot
   op_tag          in    6       N     clk       tag returned with the operands
   op_src_en       in    3       N     clk       source k is read when bit k is set
   op_src0         in    7       N     clk       register of source 0 (thread-relative)
   op_src1         in    7       N     clk       register of source 1
   op_src2         in    7       N     clk       register of source 2
   opnd_valid      out   1       E     clk       one SIMD8 part of operands
   opnd_ready      in    1       E     clk       lanes take the part
   opnd_tag        out   6       E     clk       tag of the operation
   opnd_part       out   2       E     clk       part index, 0 to W/8 - 1
   opnd_error      out   1       E     clk       operation on a free slot or out of range
   opnd_src0       out   256     E     clk       source 0, lane i on bits 32i+31 to 32i
   opnd_src1       out   256     E     clk       source 1
   opnd_src2       out   256     E     clk       source 2
   wb_valid        in    1       E     clk       write-back
   wb_ready        out   1       E     clk       write-back can be accepted
   wb_slot         in    4       E     clk       thread slot
   wb_reg          in    7       E     clk       register (thread-relative)
   wb_part         in    2       E     clk       part index
   wb_mask         in    8       E     clk       lane i is written when bit i is set
   wb_data         in    256     E     clk       data, lane i on bits 32i+31 to 32i
   rp_clk          in    1       W               register-port clock, 100 MHz
   rp_rst_n        in    1       W               register-port reset, active low
   rp_req          in    1       W     rp_clk    request level
   rp_ack          out   1       W     rp_clk    acknowledge level
   rp_write        in    1       W     rp_clk    1 write, 0 read
   rp_addr         in    8       W     rp_clk    word address
   rp_wdata        in    32      W     rp_clk    write data
   rp_rdata        out   32      W     rp_clk    read data, valid while rp_ack is high
   scan_en         in    1       S     clk       scan shift enable, 0 in functional mode
   scan_in         in    8       S     clk       scan chain inputs
   scan_out        out   8       S     clk       scan chain outputs
   =============== ===== ======= ===== ========= ================================================

The timing budgets by interface are listed below.

.. table:: Port budgets

   ============================== ==============
   Interface                      Outside delay
   ============================== ==============
   opnd\_, wb\_                   390 ps
   op\_                           500 ps
   disp\_, rel\_                  610 ps
   rp\_                           4 ns
   scan\_ (shift mode)            40% of 10 ns
   ============================== ==============

3. Threads and granules
=======================

A thread of width W (8, 16 or 32, coded 0, 1, 2) and register count R
(1 to 128) owns a run of N = R x W/8 contiguous granules, at most 512.
Part p of register r of the thread is granule base + r x W/8 + p. Granule g
is held in bank (g + g div 4) mod 4 at row g div 4. The memory map
document gives the macros and owner-map words.

The register file contents are never cleared. A register reads undefined
data until it has been written since its thread was dispatched.

4. Dispatch
===========

The dispatcher presents disp_slot, disp_width and disp_regs with
disp_valid high and holds them until disp_ready. disp_ready is high for
exactly one cycle when the request has been decided, and disp_error in that
cycle tells a refusal (1) from a grant (0). A request is decided from its
fields as they were at the edge before the decision. The outcomes are
listed below, checked in this order.

.. table:: Dispatch outcomes

   ================================================ ========================= =================
   Request                                          Outcome                   ERROR bit
   ================================================ ========================= =================
   release of the slot presented or in progress     waits for the release     none
   disp_width is 3                                  refused                   DISP_WIDTH
   disp_regs is 0 or above 128                      refused                   DISP_REGS
   slot live                                        refused                   DISP_LIVE
   run of N free granules exists                    granted                   none
   no such run                                      waits for a release       none
   ================================================ ========================= =================

Both DISP_WIDTH and DISP_REGS are set when both apply. A release of the
slot counts as presented when rel_valid was high with rel_slot equal to
disp_slot at that same edge. A refusal changes no state of the block but
the ERROR register.

A grant takes the lowest base at which N granules are free (first fit). At
the edge of the grant the free-map bits of the run are cleared, the thread
table entry is written and the slot becomes live. The allocator then writes
the run's owner-map fields and decides no other request and accepts no
release until they are written. A search that finds no run waits, and each
completed release starts a new search.

With the allocator idle, a dispatch is decided within 40 cycles. Counting
the cycle in which disp_valid rises, or, while valid stays high, the cycle
after the previous transfer, as cycle 0, disp_ready is high in cycle 2 for
a refusal and in cycle 7 + c for a grant, where chunk c (granules 32c to
32c + 31) holds the last granule of the run, so in cycle 38 at the latest.
A request presented while the allocator completes another grant or release
waits for it. A release presented at an edge before the one that raises
disp_ready is decided first, and the search for the dispatch then starts
again. Only a release of another slot, held back by operations or
write-backs of that slot, can be decided after the grant. A release
presented at that edge or later is decided after the grant.

5. Release
==========

The dispatcher presents rel_slot with rel_valid high and holds it until
rel_ready. rel_ready is high for exactly one cycle, and the release is
accepted at the edge that ends it. A release is accepted only when every
operation of the slot accepted before that edge has left the operand port,
every write-back of the slot accepted before that edge has been written or
dropped, and the allocator is not writing owner maps. The owner-map writes
of a grant begin at the edge that raises disp_ready, so a release presented
at that edge or later is decided after the grant. rel_ready is high at the
earliest in the second cycle after the one in which rel_valid rises, or,
while valid stays high, the cycle after the previous transfer. A release
may be accepted while a search for a waiting dispatch is running, and that
search then starts again.

At the accepting edge the slot's thread-table valid bit is cleared. The
run's owner-map fields are cleared and its free-map bits set again in the
cycles that follow, before the next dispatch is decided. A release of a
free slot is accepted, changes nothing and sets REL_FREE.

6. Operations and operands
==========================

6.1 Normal operation
--------------------

An operation names a slot, a tag, the enabled sources and three
thread-relative registers. It is split into W/8 SIMD8 parts of the slot's
width. For each part p the block returns one transfer on the operand port
with opnd_tag equal to op_tag, opnd_part equal to p, and for each source k
the granule of register op_srck, part p, on opnd_srck. A source whose
op_src_en bit is 0 returns zero. Parts leave in acceptance order of their
operations, and in increasing part order within one operation.

opnd_valid stays high with its fields stable until opnd_ready is high at
an edge. While opnd_ready is low the block holds the output registers and
its collectors, and stops accepting operations once its buffers are full.
While opnd_valid is low, opnd_tag, opnd_part and opnd_error hold their last
values, which are 0 after a core reset, and opnd_src0 to opnd_src2 hold as
well. After a core reset opnd_src0 to opnd_src2 are undefined until the
first part.

op_ready is a registered output. It falls at the edge that accepts a
SIMD16 or SIMD32 operation for the one or three further cycles that its
parts need, and while no collector or skid entry is free. The sender must
not assume that op_ready is high in any given cycle.

6.2 Latency and throughput
--------------------------

An operation accepted at edge E0 is presented at the operand pins from
edge E(n) on. With opnd_ready high and no bank conflict, a SIMD8 operation
has n = 4, and n must never exceed 5, also when the operation follows
SIMD16 or SIMD32 operations. With three sources in three different banks,
the block accepts and delivers one SIMD8 operation a cycle. These figures
need three collectors or more, and the delivered block has four. With two,
a conflict-free stream gets two parts every three cycles and n can reach 6.
A part that reads a granule with a write-back accepted at its own edge or
earlier and not yet written waits for that write, which counts as a bank
conflict.

6.3 Errors
----------

.. table:: Operation errors

   =============================================== ===================================================== ==========
   Case                                            Outcome                                               ERROR bit
   =============================================== ===================================================== ==========
   slot not live when the operation is accepted    exactly one part: opnd_part 0, every source zero,     OP_FREE
                                                   opnd_error 1, whatever the slot's former width
   enabled source register at or above R           W/8 parts, that source zero in each, opnd_error 1     OP_RANGE
                                                   in each, other sources with their data
   =============================================== ===================================================== ==========

An operation accepted at the same edge as its slot's release is on a free
slot. An operation accepted at the edge of its slot's grant, or later, is
on the new thread.

7. Write-back
=============

A write-back names a slot, a register, a part, a lane mask and 256 bits of
data. Lane i of granule base + wb_reg x W/8 + wb_part is written with bits
32i+31 to 32i of wb_data when wb_mask bit i is set. Lanes whose mask bit
is clear keep their data. A mask of zero writes nothing. wb_ready is a
registered output and falls when the six entries that hold accepted
write-backs are all taken. wb_ready does not depend on opnd_ready, so
write-backs keep draining while the lanes hold the operand port. Every
accepted write-back that passes its check is written, also under a
continuous stream of reads to its bank, because it takes first priority
once it has lost 16 bank cycles.

A write-back is checked against the thread table as it stands after the
edge that accepts it. One accepted at the edge of its slot's grant is on
the new thread, and one accepted at the edge of its slot's release is on a
free slot. A write-back that fails the check is accepted and dropped,
writes nothing and sets the ERROR bits listed below. A write-back with a
mask of zero is checked in the same way.

.. table:: Write-back errors

   ============================================= ========================
   Case                                          ERROR bits
   ============================================= ========================
   slot not live                                 WB_FREE only
   slot live, wb_reg at or above R               WB_RANGE
   slot live, wb_part at or above W/8            WB_PART
   slot live, both of the above                  WB_RANGE and WB_PART
   ============================================= ========================

8. Requests that meet
=====================

The table below gives the outcome wherever two requests meet on one
granule, slot or register.

.. table:: Ordering rules

   ====================================================== ==========================================================
   Requests                                               Outcome
   ====================================================== ==========================================================
   write-back W, then an operation reading W's granule,   the operation returns the granule with W applied, and with
   accepted at the same edge or later                     every earlier write-back to it applied in order
   operation, then a write-back W to a granule it reads,  order is free: each part returns the granule either with W
   W accepted at a later edge                             fully applied or without it, never half of a granule
   two write-backs to one granule                         applied in acceptance order, the later one wins on lanes
                                                          that both enable
   dispatch and release of one slot                       a release presented at an edge before the one that raises
                                                          disp_ready is decided first, then the dispatch is decided.
                                                          A release presented at that edge or later is decided after
                                                          the grant and frees the new thread
   operation and its slot's release at one edge           the operation is on a free slot (one error part)
   operation and its slot's grant at one edge             the operation is on the new thread
   write-back and its slot's release                      the release waits while the write-back is in the block; a
                                                          write-back accepted at or after the release edge is on a
                                                          free slot
   register-port read of THREAD, FREE or STATUS during    the word is sampled at one clk edge and shows the state
   a grant or release                                     before or after each update of that edge
   register-port read of OWNER_DATA during owner-map      the read waits until the allocator's writes are done
   writes
   ERROR write clearing a bit and an event setting it     the event wins and the bit stays set
   at the same edge
   ====================================================== ==========================================================

9. Clocks and resets
====================

9.1 Core reset
--------------

rst_n is asserted asynchronously and released through a two-stage
synchronizer on clk. disp_ready, rel_ready, op_ready, wb_ready and
opnd_valid fall with the reset pin, without waiting for a clock edge. A
core reset drops every operation, write-back, dispatch and release in
flight, clears the thread table, the error register and OWNER_SEL, and
frees every granule. The register file keeps its contents.

After rst_n rises, the synchronizer releases the core two clk edges later,
or three when rst_n rises within the setup time of an edge. The allocator
then writes every owner-map word to zero, in 64 cycles. op_ready and
wb_ready rise one cycle after that, at the 65th clk edge after the
synchronizer releases, and until then every ready output and opnd_valid
stay low. A request presented in the first cycle after the reset ends waits
and is then served normally.

The clk side of the register port keeps its acknowledge through a core
reset. An access that it had already acknowledged completes normally, and
its read data survive the reset. An access that a core reset cuts short
before its acknowledge is made again once the clearing ends, because the
rp_clk side still holds its request. Every register write is idempotent.

9.2 Register-port reset
-----------------------

rp_rst_n is asserted asynchronously and released through a two-stage
synchronizer on rp_clk. rp_ack falls with the reset pin. The clk side
abandons an access whose synchronized request falls before it is done, and
it acknowledges only a request that has stayed high since its access began.
A write that a register-port reset cuts short before rp_ack rises may or
may not be made. After the reset the rp_clk side takes a new request only
once it has seen the acknowledge low. A register-port reset leaves the rest
of the block running.

9.3 Register-port protocol
--------------------------

The register port is a four-phase level handshake synchronous to rp_clk.
The requester raises rp_req with rp_write, rp_addr and rp_wdata, and
holds them until rp_ack rises. For a read, rp_rdata is valid while rp_ack
is high. The requester then lowers rp_req, the block lowers rp_ack at the
first rp_clk edge at which rp_req is low, and the requester raises no new
request until it has seen rp_ack low. An access takes a few rp_clk cycles
because both levels cross between clocks.

rp_rdata is loaded when rp_ack rises. Once rp_ack has risen it stays high
until rp_req falls, and a core reset does not lower it. Only a
register-port reset lowers rp_ack while rp_req is still high.

10. Registers
=============

The register map is listed below. Unlisted addresses read 0 and ignore
writes. Bits not listed read 0. No register has a writable bit above bit
9, so bits 31 to 10 of rp_wdata are ignored.

.. table:: Register map

   =========== ============ ====== ========================================================
   Address     Name         Access Contents
   =========== ============ ====== ========================================================
   0x00        ID           RO     0x4752_4601 (block identifier 0x475246, revision 0x01)
   0x01        STATUS       RO     [10:0] free granules, [20:16] live threads,
                                   [31] 1 once the clearing after a core reset has
                                   ended, so every access reads 1
   0x02        ERROR        RW1C   sticky protocol errors, bits listed below
   0x03        OWNER_SEL    RW     [5:0] owner-map word, [9:8] bank
   0x04        OWNER_DATA   RO     [27:0] the selected owner-map word
   0x10-0x1F   THREAD       RO     slot s at 0x10 + s: [31] valid, [29:28] width code,
                                   [25:16] base, [9:0] size in granules, 0 for a free
                                   slot
   0x20-0x3F   FREE         RO     word k: bit i is 1 when granule 32k + i is free
   =========== ============ ====== ========================================================

The ERROR bits are listed below. Each is set by the event and cleared by
writing 1 to it.

.. table:: ERROR bits

   ===== =========== =================================================
   Bit   Name        Set by
   ===== =========== =================================================
   0     DISP_WIDTH  dispatch refused for width code 3
   1     DISP_REGS   dispatch refused for a count of 0 or above 128
   2     DISP_LIVE   dispatch refused for a live slot
   3     REL_FREE    release of a free slot
   4     OP_FREE     operation on a free slot
   5     OP_RANGE    operation with an enabled source at or above R
   6     WB_FREE     write-back on a free slot
   7     WB_RANGE    write-back register at or above R
   8     WB_PART     write-back part at or above W/8
   ===== =========== =================================================

An owner-map word holds the fields of four rows. The field of row
4 x word + k lies at bits 7k+6 to 7k: bit 7k+6 valid, bits 7k+5 to 7k+2
slot and bits 7k+1 to 7k width code. A granule of a live thread has its
field valid with the thread's slot and width, and every other field is zero.

The reset values are ID as listed, STATUS 0x8000_0400, ERROR 0,
OWNER_SEL 0, OWNER_DATA 0, THREAD 0 and FREE 0xFFFF_FFFF.

11. Test ports
==============

scan_en is 0 in functional operation. With scan_en at 1 the eight chains
shift from scan_in to scan_out on clk (and rp_clk for the register-port
tail of chain 7). In the RTL scan_out is tied low. The chains are stitched
in the flow.
