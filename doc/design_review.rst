.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings on the dawn_grf plan
.. ----------------------------------------------------------------------------

=========================================
Dawn-GRF design review
=========================================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults shown by a failing case are recorded. Rows
R1 to R17 come from the first review of the plan and rows R18 to R22 from a
second review of the same plan. Every finding was confirmed against the
plan, and every fix is in the Dawn-GRF block specification. Later work that
changes the architecture gets the same review, and its rows are added below.

The findings are listed below. "Covered by" names the bench run, the model
run, the implementation run or the sign-off check that covers the case,
with "planned:" in front of one that has not run yet. Every bench run and
both Murphi models pass (Dawn-GRF testbench test plan, Dawn-GRF reference
models).

.. table:: Review of the plan

   ===== ================================================== ======== ============================================== ==================================
   No.   Failing case                                       Severity Fix, or reason for none                        Covered by
   ===== ================================================== ======== ============================================== ==================================
   R1    With four collectors the mixed workload needs      serious  Reads come before write-backs, which wait in a model/cycle (mixed workload, early
         about 3.57 bank accesses per part. With                     pool of six entries. The oldest entry takes    and plan rules), workload
         write-backs served first and collectors held from           first priority while the pool holds four or
         lookup, a cycle model gives 0.74 to 0.77 parts a            more, and so does any entry that a read waits
         cycle, below the 0.8 limit.                                 on. A collector is taken as its part leaves
                                                                     relocation and is held at least three cycles.
                                                                     One read serves every request to a bank and
                                                                     row.
   R2    A SIMD8 operation accepted one edge after a SIMD32 serious  op_ready reads the slot's width from the       latency
         operation waits behind its four parts and reaches           thread table at the input and falls at the
         the pins seven cycles after acceptance, against a           edge that accepts a multi-part operation, and
         limit of five.                                              two skid entries hold operations while no
                                                                     collector is free.
   R3    A partial write-back and a read of the same        serious  At lookup every source is compared by slot,    hazards
         granule are accepted at one edge. The read is held          register and part with every accepted
         only while the write-back is in relocation, then            write-back not yet written (the whole
         reads old data between the write-back's read and            write-back pool, a merge in progress
         write. A write-back still in the skid is missed             included), and the part waits in lookup until
         the same way.                                               that write-back is written.
   R4    rst_n falls just before an edge while wb_valid and serious  Both synchronizer stages are DFFASRHQNx1 and   reset_core, reset_rp, planned:
         wb_ready are high. With a scanned second                    not scanned, and every handshake output is     four-state Icarus run
         synchronizer stage and synchronous ready                    gated by its domain's synchronizer output.     (checks/four_state.sh)
         registers, wb_ready stays high one or two more
         edges and transfers are accepted in reset. rp_ack
         likewise stays high while rp_clk is stopped in
         reset.
   R5    A write-back to a SIMD16 thread with a register    serious  The write-back check also requires the part to errors
         below its count but part 2 lands in the next                be below W/8. A failing write-back is dropped
         thread's run (base 100, register 3, part 2 gives            and sets a sticky error bit.
         granule 108).
   R6    A small NUM_COLLECTORS, or the reserve register    minor    NUM_COLLECTORS is chosen only among settings   model/cycle (each NUM_COLLECTORS),
         after the SRAM, which holds every collector a               that meet every throughput and latency limit,  latency and workload at four
         cycle longer, can take throughput below its                 and the reserve register is used only if they  collectors
         limits.                                                     still pass with it. With the reserve cycle
                                                                     unused, the latency is 4 and the workload
                                                                     0.832 with four collectors.
   R7    The size table counted 6,500 gates for four        minor    The table was recounted at 8,800 gates.        first synthesis count, run p1
         collectors, fewer than four times the gates of one                                                         (runs/p1_first_placement.rst)
         collector.
   R8    The claim that any four consecutive granules lie   minor    The claim is restricted to aligned groups. It  memory map, section 2, regport
         in four banks is false for unaligned groups.                has no functional effect.                      (owner-map read-back at the mapped
         Granules 3 to 6 give banks 3, 1, 2, 3.                                                                     bank and row)
   R9    The kit's fakeram_256x64 model ORs new data into   minor    The project has its own models of both macros, smoke (a second write to a granule
         old, and fakeram7_64x28 ships an empty stub, so             named as their models in the sign-off          is read back), every bench run
         the bench would see wrong data.                             configuration.
   R10   A dispatch with disp_regs of 0 or of 129 to 255    minor    It is refused with disp_error and sets a       errors
         would be granted.                                           sticky bit.
   R11   A thread-table entry behind a closed clock gate    minor    Clock gates are enabled while their domain is  reset_core, planned: four-state
         misses the synchronous reset and stays valid.               in reset.                                      Icarus run
   R12   An operation and its slot's release accepted at    minor    The release clears the valid bit at that edge, errors (same-edge case)
         the same edge had no stated outcome.                        and the operation is treated as on a free
                                                                     slot.
   R13   A core reset can cut the clk-side acknowledge      minor    The read-data hold register has no reset, the  reset_core (with register-port
         short while the rp_clk side samples it.                     clk-side acknowledge is held through a core    traffic)
                                                                     reset, an access cut short before its
                                                                     acknowledge is made again, and every register
                                                                     write is idempotent.
   R14   scan_en was held by case analysis in both modes,   minor    The shift mode times scan_en as an input.      planned: signoff slack, mode shift
         so its budget was never timed.
   R15   The timing table gave the dispatch and release     minor    The figure was corrected. Run p1 then missed   placed timing, runs p2 and p3
         inputs 578 ps, but 1,111 - 33 - 610 leaves 468 ps.          this budget on rel_slot, and the allocator now (runs/p2_release_inputs.rst),
                                                                     registers every dispatch and release field     planned: signoff slack and sdc,
                                                                     before any decision.                           mode func (disp\_ and rel\_ ports)
   R16   Sign-off adds the specified macro power to each    minor    None needed. The analysed load bounds the      planned: signoff ir
         macro's Liberty power, which holds about 2.4 mW of          specified one from above, and idle SRAM clocks
         clock power, so the IR load is larger than                  are gated.
         specified.
   R17   The read-stage wire from bank 0 to the far         minor    The read budget was corrected and still fits   placed timing, run p3, planned:
         collector is up to 190 um, not 110 um.                      the stage.                                     signoff slack, mode func (read
                                                                                                                    stage)
   R18   The lanes cannot stop operands while write-back    serious  The opnd_ready input on the east edge, at the  backpressure
         stalls. Partial writes to one bank need a read and          390 ps budget, holds the output registers and
         a write each, so the write buffer and skid fill in          complete collectors while write-backs keep
         about 12 cycles and wb_ready falls, but opnd_valid          draining.
         continues while the collectors and skid drain.
   R19   A write-back can starve behind reads. A loop of    serious  A write-back that has lost 16 bank cycles      backpressure (starvation case),
         reads to bank 0 keeps a read pending every cycle,           takes first priority. For a partial write the  model/murphi pipeline model
         the buffer never fills and no read waits on it, so          count applies to its read and again to its
         the release of its slot never completes and a               write.
         dispatch waiting for the space hangs.
   R20   With every clock gate forced on in reset, the      serious  That register's gate is kept out of the reset  reset_core
         clk-side read-data hold register loads the                  override, and its load enable is low in reset.
         register mux while an acknowledged read crosses to
         rp_clk, and the rp_clk side returns overwritten
         data.
   R21   After a register-port reset, an OWNER_DATA read    serious  The clk side abandons a waiting access when    reset_rp
         left waiting behind owner-map writes completes,             its synchronized request falls, and it
         and its acknowledge is taken for the next request,          acknowledges only a request that has stayed
         a write to ERROR, which is reported done but never          high since its access began.
         happens.
   R22   The number of parts returned for an operation on a minor    Exactly one part is returned, with opnd_part 0 errors
         free slot was undefined, since the width copy at            and opnd_error set.
         the input may say SIMD32 while the cleared table
         says SIMD8.
   ===== ================================================== ======== ============================================== ==================================

2. Implementation changes
=========================

The architecture changed in seven points during implementation, and the
Dawn-GRF block specification describes each of them:

* (a) the write-back skid and write buffer are one pool of six entries whose
  data never move, and while the pool holds four or more entries only the
  oldest takes first priority
* (b) a collector is held at least three cycles, bound at E2, captured at
  E3, unloaded at E4 and bindable again from E5
* (c) the granule add and bank rotation are made in lookup, and a part that
  waits on a write-back stays in lookup
* (d) the allocator registers every dispatch and release field before it
  decides, and it masks a release with a late compare of the slot of the
  entering operation (op_enter)
* (e) op_ready is computed from the thread table and the width being
  granted at the same edge, with no separate width copy
* (f) the clk-side acknowledge of the register port is held through a core
  reset and falls only when the synchronized request falls
* (g) the write after a partial-write merge competes for its bank like any
  write, with a new count of 16 lost cycles

These changes were reviewed by working concrete cases through them cycle by
cycle against the RTL: same-edge collisions, resets in mid-traffic, a full
pool, back-pressure, starvation bounds, throughput, the five-cycle latency
limit and the port budgets. Every bench run passes on the reviewed RTL. The
one fault found is listed below.

.. table:: Review of the implementation changes

   ===== ================================================== ======== ============================================== ==================================
   No.   Failing case                                       Severity Fix, or reason for none                        Covered by
   ===== ================================================== ======== ============================================== ==================================
   R23   Change (f). rst_n falls just before the clk edge   minor    Access completion no longer takes              not covered. RTL simulation has
         at which a register-port read completes. The                core_reset_n as a term; the synchronous reset  no path delays, and reset_core
         acknowledge flip-flop and the clock-gate enable             of access_active ends an access at the first   asserts rst_n only between 30% and
         of the read-data hold register both depend on               edge in reset. The acknowledge and the hold    75% of a clk period. The fix
         core_reset_n, which asserts asynchronously, and             register's load then come from one signal      removes the second path by
         they reach it by different paths. The acknowledge           that changes only at clock edges, and a read   construction (grf_regs.sv,
         can therefore be set while the hold register does           that completes as the reset asserts is         access_pending)
         not load, or while its gate latch goes                      acknowledged with its own data.
         metastable. The acknowledge is held through the
         reset, so rp_ack rises with the previous read's
         word on rp_rdata.
   ===== ================================================== ======== ============================================== ==================================

No fault was found in change (a). The oldest entry can be blocked only by an
older entry to its granule, so under first priority it reaches its bank
within a cycle, or within three cycles with a merge read, and an entry is
taken again only after the edge at which its data reach the macros.

No fault was found in change (b). A conflict-free stream binds the four
collectors at E2, E3, E4 and E5 and finds the first one free again at E5,
so the peak stays at one part a cycle, a part that loses one read costs no
bubble, and the latency is four cycles.

No fault was found in change (c). A part compares by name in its first
lookup cycle with every entry, including one still in its check cycle, and
two unwritten write-backs to one granule always share a name, so every entry
that blocks one it waits for is also urgent for it.

No fault was found in change (d). An operation of the slot that enters at
the decision edge masks the release, one that enters at the release edge
reads the cleared table, no edge lies between the two, and disp_ready still
rises in cycle 2 for a refusal and in cycle 7 + c for a grant.

No fault was found in change (e). The width used for the entering operation
equals its part count in every case except an operation accepted at its
slot's release edge, which returns one part while op_ready stays low for one
more cycle than needed, and that costs a cycle but breaks no limit.

No fault was found in change (g). While the merged entry is unwritten, every
later write-back to its granule stays blocked and every new part that reads
it waits by name, so the second count of 16 only lengthens the finite wait
of a release behind it.
