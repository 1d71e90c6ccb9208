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
run or the sign-off check that covers the case, with "planned:" in front of
one that does not exist yet.

.. table:: Review of the plan

   ===== ================================================== ======== ============================================== ==================================
   No.   Failing case                                       Severity Fix, or reason for none                        Covered by
   ===== ================================================== ======== ============================================== ==================================
   R1    With four collectors the mixed workload needs      serious  Reads come before write-backs, which wait in a model/cycle (mixed workload, early
         about 3.57 bank accesses per part. With                     four-entry write buffer and take first         and plan rules), planned: workload
         write-backs served first and collectors held from           priority when it is full or a read waits on
         lookup, a cycle model gives 0.74 to 0.77 parts a            them. A collector is taken as its part leaves
         cycle, below the 0.8 limit.                                 relocation and is free again as it drains. One
                                                                     read serves every request to a bank and row.
   R2    A SIMD8 operation accepted one edge after a SIMD32 serious  A copy of each slot's width at the input makes planned: latency
         operation waits behind its four parts and reaches           op_ready fall at the edge that accepts a
         the pins seven cycles after acceptance, against a           multi-part operation, and a two-entry skid
         limit of five.                                              holds operations while no collector is free.
   R3    A partial write-back and a read of the same        serious  At lookup every source is compared by slot,    planned: hazards
         granule are accepted at one edge. The read is held          register and part with every accepted
         only while the write-back is in relocation, then            write-back not yet written (skid, write
         reads old data between the write-back's read and            buffer, merge in progress), and it waits until
         write. A write-back still in the skid is missed             that write-back is written.
         the same way.
   R4    rst_n falls just before an edge while wb_valid and serious  Both synchronizer stages are DFFASRHQNx1 and   planned: reset_core, reset_rp,
         wb_ready are high. With a scanned second                    not scanned, and every handshake output is     four-state Icarus run
         synchronizer stage and synchronous ready                    gated by its domain's synchronizer output.
         registers, wb_ready stays high one or two more
         edges and transfers are accepted in reset. rp_ack
         likewise stays high while rp_clk is stopped in
         reset.
   R5    A write-back to a SIMD16 thread with a register    serious  The write-back check also requires the part to planned: errors
         below its count but part 2 lands in the next                be below W/8. A failing write-back is dropped
         thread's run (base 100, register 3, part 2 gives            and sets a sticky error bit.
         granule 108).
   R6    A small NUM_COLLECTORS, or the reserve register    minor    NUM_COLLECTORS is chosen only among settings   model/cycle (each NUM_COLLECTORS),
         after the SRAM, which holds every collector a               that meet every throughput and latency limit,  planned: latency and workload at
         cycle longer, can take throughput below its                 and the reserve register is used only if they  the chosen setting
         limits.                                                     still pass with it.
   R7    The size table counted 6,500 gates for four        minor    The table was recounted at 8,800 gates.        planned: first synthesis count in
         collectors, fewer than four times the gates of one                                                         runs/
         collector.
   R8    The claim that any four consecutive granules lie   minor    The claim is restricted to aligned groups. It  memory map, section 2, planned:
         in four banks is false for unaligned groups.                has no functional effect.                      regport (owner-map read-back at
         Granules 3 to 6 give banks 3, 1, 2, 3.                                                                     the mapped bank and row)
   R9    The kit's fakeram_256x64 model ORs new data into   minor    The project has its own models of both macros, planned: smoke (a second write to
         old, and fakeram7_64x28 ships an empty stub, so             named as their models in the sign-off          a granule is read back), every
         the bench would see wrong data.                             configuration.                                 bench run
   R10   A dispatch with disp_regs of 0 or of 129 to 255    minor    It is refused with disp_error and sets a       planned: errors
         would be granted.                                           sticky bit.
   R11   A thread-table entry behind a closed clock gate    minor    Clock gates are enabled while their domain is  planned: reset_core, four-state
         misses the synchronous reset and stays valid.               in reset.                                      Icarus run
   R12   An operation and its slot's release accepted at    minor    The release clears the valid bit at that edge, planned: errors (same-edge case)
         the same edge had no stated outcome.                        and the operation is treated as on a free
                                                                     slot.
   R13   A core reset can cut the clk-side acknowledge      minor    The read-data hold register has no reset, an   planned: reset_core (with
         short while the rp_clk side samples it.                     access cut short is made again, and every      register-port traffic)
                                                                     register write is idempotent.
   R14   scan_en was held by case analysis in both modes,   minor    The shift mode times scan_en as an input.      signoff slack, mode shift
         so its budget was never timed.
   R15   The timing table gave the dispatch and release     minor    The figure was corrected.                      signoff slack and sdc, mode func
         inputs 578 ps, but 1,111 - 33 - 610 leaves 468 ps.                                                         (disp\_ and rel\_ ports)
   R16   Sign-off adds the specified macro power to each    minor    None needed. The analysed load bounds the      signoff ir
         macro's Liberty power, which holds about 2.4 mW of          specified one from above, and idle SRAM clocks
         clock power, so the IR load is larger than                  are gated.
         specified.
   R17   The read-stage wire from bank 0 to the far         minor    The read budget was corrected and still fits   signoff slack, mode func (read
         collector is up to 190 um, not 110 um.                      the stage.                                     stage)
   R18   The lanes cannot stop operands while write-back    serious  The opnd_ready input on the east edge, at the  planned: backpressure
         stalls. Partial writes to one bank need a read and          390 ps budget, holds the output registers and
         a write each, so the write buffer and skid fill in          complete collectors while write-backs keep
         about 12 cycles and wb_ready falls, but opnd_valid          draining.
         continues while the collectors and skid drain.
   R19   A write-back can starve behind reads. A loop of    serious  A write-back that has lost 16 bank cycles      planned: backpressure (starvation
         reads to bank 0 keeps a read pending every cycle,           takes first priority. For a partial write this case), planned: model/murphi
         the buffer never fills and no read waits on it, so          covers its read, and its write follows at a    pipeline model
         the release of its slot never completes and a               fixed time ahead of any read.
         dispatch waiting for the space hangs.
   R20   With every clock gate forced on in reset, the      serious  That register's gate is kept out of the reset  planned: reset_core
         clk-side read-data hold register loads the                  override, and its load enable is low in reset.
         register mux while an acknowledged read crosses to
         rp_clk, and the rp_clk side returns overwritten
         data.
   R21   After a register-port reset, an OWNER_DATA read    serious  The clk side abandons a waiting access when    planned: reset_rp
         left waiting behind owner-map writes completes,             its synchronized request falls, and it
         and its acknowledge is taken for the next request,          acknowledges only a request that has stayed
         a write to ERROR, which is reported done but never          high since its access began.
         happens.
   R22   The number of parts returned for an operation on a minor    Exactly one part is returned, with opnd_part 0 planned: errors
         free slot was undefined, since the width copy at            and opnd_error set.
         the input may say SIMD32 while the cleared table
         says SIMD8.
   ===== ================================================== ======== ============================================== ==================================
