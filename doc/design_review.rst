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
changes the architecture gets the same review, and its rows are added in
section 2.

The findings are listed below. "Covered by" names the bench run (as listed
in design.json and the Dawn-GRF testbench test plan), the own check, the
sign-off check, the model or the recorded run that covers the case, with
the run that gave each figure. Every bench run and every sign-off check named
here passed in run s5, on the RTL and testbench of the current commit, and
the slack check passed again in run e1 on the build of run c2. Own checks
are cited from run t4, and the models from the Dawn-GRF reference models.

.. table:: Review of the plan

   ===== ============================================ ======== ============================================ ================================================
   No.   Failing case                                 Severity Fix, or reason for none                      Covered by
   ===== ============================================ ======== ============================================ ================================================
   R1    With four collectors the mixed workload      serious  Reads come before write-backs, which wait in Bench run workload, 0.832 op/cycle against the
         needs about 3.57 bank accesses per part.              a pool of six entries. The oldest entry      goal bench_ops_per_cycle of 0.8 (runs b1 and
         With write-backs served first and collectors          takes first priority while the pool holds    s5), and 0.847 on release 1.2 (run m2). Cycle
         held from lookup, a cycle model gives 0.74            four or more, and so does any entry that a   model, edge for edge with the RTL on the
         to 0.77 parts a cycle, below the 0.8 limit.           read waits on. A collector is taken as its   testbench's mix, release 1.1 in run m1 and
                                                               part leaves relocation and is held at least  release 1.2 in run m2. With lanes that hold,
                                                               three cycles. One read serves every request  release 1.2 gives 0.762, below 0.8 (row G6).
                                                               to a bank and row.
   R2    A SIMD8 operation accepted one edge after a  serious  op_ready reads the slot's width from the     Bench run latency, with SIMD8 operations alone
         SIMD32 operation waits behind its four parts          thread table at the input and falls at the   and behind one or two SIMD16 or SIMD32
         and reaches the pins seven cycles after               edge that accepts a multi-part operation,    operations. It gives 4 cycles against the goal
         acceptance, against a limit of five.                  and two skid entries hold operations while   bench_max_operand_latency_cycles of 5 (runs b1
                                                               no collector is free.                        and s5).
   R3    A partial write-back and a read of the same  serious  At lookup every source is compared by slot,  Bench run hazards, with a partial write-back and
         granule are accepted at one edge. The read            register and part with every accepted        a read of it at one edge and one edge apart, a
         is held only while the write-back is in               write-back not yet written (the whole        read presented as wb_ready falls while its
         relocation, then reads old data between the           write-back pool, a merge in progress         write-back waits in the pool, and the directed
         write-back's read and write. A write-back             included), and the part waits in lookup      cases of counterexamples C3 to C6.
         still in the skid is missed the same way.             until that write-back is written.
   R4    rst_n falls just before an edge while        serious  Both synchronizer stages are DFFASRHQNx1 and Bench runs reset_core and reset_rp, which
         wb_valid and wb_ready are high. With a                not scanned, and every handshake output is   require the five core handshake outputs low 1 ps
         scanned second synchronizer stage and                 gated by its domain's synchronizer output.   after rst_n falls and rp_ack low 1 ps after
         synchronous ready registers, wb_ready stays                                                        rp_rst_n falls, also in mid-traffic. Own check
         high one or two more edges and transfers are                                                       four_state (6,600 checks, run t4). Sign-off
         accepted in reset. rp_ack likewise stays                                                           crossings, reset scheme (run s5). In part only,
         high while rp_clk is stopped in reset.                                                             because the bench asserts rst_n between 30% and
                                                                                                            75% of a clk period and never stops rp_clk.
   R5    A write-back to a SIMD16 thread with a       serious  The write-back check also requires the part  Bench run errors, with write-backs to parts 2
         register below its count but part 2 lands in          to be below W/8. A failing write-back is     and 3 of a SIMD16 thread whose run is followed
         the next thread's run (base 100, register 3,          dropped and sets a sticky error bit.         by a SIMD8 thread's. They are dropped, ERROR is
         part 2 gives granule 108).                                                                         read, and the registers of both threads are read
                                                                                                            back unchanged.
   R6    A small NUM_COLLECTORS, or the reserve       minor    NUM_COLLECTORS is chosen only among settings Bench runs latency and workload at the default
         register after the SRAM, which holds every            that meet every throughput and latency       of four collectors with the reserve cycle unused
         collector a cycle longer, can take                    limit, and the reserve register is used only (run s5). Run m1 measures 2, 3, 5 and 6
         throughput below its limits.                          if they still pass with it. With the reserve collectors on release 1.1's RTL and in the cycle
                                                               cycle unused, the latency is 4 and the       model (RTL 0.585, 0.760, 0.865 and 0.899 on
                                                               workload 0.832 (release 1.1) and 0.847       average), and run m2 measures 3 and 5 on release
                                                               (release 1.2) with four collectors.          1.2 (0.763 and 0.901). With lanes that hold,
                                                                                                            release 1.2 gives 0.762 with four, and no count
                                                                                                            from three to six reaches 0.8 in the model (row
                                                                                                            G6).
   R7    The size table counted 6,500 gates for four  minor    The table was recounted at 8,800 gates.      First synthesis count of run p1 (43,673 cells,
         collectors, fewer than four times the gates                                                        7,846 of them flip-flops), sign-off size (run
         of one collector.                                                                                  s5) and own check instance_count (58,788 cells
                                                                                                            and 20 macros, run t4). No run counts the gates
                                                                                                            of the collectors alone.
   R8    The claim that any four consecutive granules minor    The claim is restricted to aligned groups.   Dawn-GRF memory map, section 1.2. The reference
         lie in four banks is false for unaligned              It has no functional effect.                 model self-test checks banks 3, 1, 2 and 3 for
         groups. Granules 3 to 6 give banks 3, 1, 2,                                                        granules 3 to 6 and four banks in every aligned
         3.                                                                                                 group. Bench run regport compares OWNER_DATA
                                                                                                            with the model over all 64 words of banks 0 and
                                                                                                            3 (run s5).
   R9    The kit's fakeram_256x64 model ORs new data  minor    The project has its own models of both       Every bench run and sign-off gatesim, on those
         into old, and fakeram7_64x28 ships an empty           macros, named as their models in the         models (run s5). Bench run smoke writes partial
         stub, so the bench would see wrong data.              sign-off configuration.                      write-backs over full ones and reads every
                                                                                                            register back.
   R10   A dispatch with disp_regs of 0 or of 129 to  minor    It is refused with disp_error and sets a     Bench run errors, with dispatches of counts 0,
         255 would be granted.                                 sticky bit.                                  129 and 255 and of width 3. Each must be
                                                                                                            refused, and ERROR, THREAD, FREE and STATUS are
                                                                                                            read after them.
   R11   A thread-table entry behind a closed clock   minor    Clock gates are enabled while their domain   Bench run reset_core, with a core reset while
         gate misses the synchronous reset and stays           is in reset.                                 threads are live and nothing is in flight, after
         valid.                                                                                             which every THREAD word is read. Own checks
                                                                                                            four_state and macro_clock_gate, the latter for
                                                                                                            the macro clocks in reset (run t4).
   R12   An operation and its slot's release accepted minor    The release clears the valid bit at that     Bench run errors, with an operation accepted at
         at the same edge had no stated outcome.               edge, and the operation is treated as on a   the edge of its SIMD32 slot's release, which
                                                               free slot.                                   must give one error part and OP_FREE. The run
                                                                                                            fails if no trial meets that edge.
   R13   A core reset can cut the clk-side            minor    The read-data hold register has no reset,    Bench run reset_core, with an ID read in flight
         acknowledge short while the rp_clk side               the clk-side acknowledge is held through a   across each of three mid-traffic core resets,
         samples it.                                           core reset, an access cut short before its   and a core reset swept in steps of 1.5 ns over
                                                               acknowledge is made again, and every         26 THREAD reads.
                                                               register write is idempotent.
   R14   scan_en was held by case analysis in both    minor    The shift mode times scan_en as an input.    Sign-off slack in mode shift, where scan_en has
         modes, so its budget was never timed.                                                              an input delay of 40% of the 10 ns period (runs
                                                                                                            s5 and e1), and sign-off sdc (run s5).
   R15   The timing table gave the dispatch and       minor    The figure was corrected. Run p1 then missed Placed timing of runs p1 to p3 (-184.07 ps from
         release inputs 578 ps, but 1,111 - 33 - 610           this budget on rel_slot, and the allocator   rel_slot, then -43.40 and -7.53 ps). Sign-off
         leaves 468 ps.                                        now registers every dispatch and release     slack in mode func with the 610 ps budgets of
                                                               field before any decision.                   the dispatch and release ports (runs s5 and e1),
                                                                                                            and sign-off sdc (run s5).
   R16   Sign-off adds the specified macro power to   minor    None needed. The analysed load bounds the    Sign-off power and ir, 87.62 mW on the workload
         each macro's Liberty power, which holds               specified one from above, and idle SRAM      and a drop of 0.74% on VDD and 0.58% on VSS
         about 2.4 mW of clock power, so the IR load           clocks are gated.                            against 2% (run s5). Own check macro_clock_gate,
         is larger than specified.                                                                          which shows the macro clocks stopped while idle
                                                                                                            (run t4).
   R17   The read-stage wire from bank 0 to the far   minor    The read budget was corrected and still fits Placed timing of runs p3 and p4, and sign-off
         collector is up to 190 um, not 110 um.                the stage.                                   slack at SS in mode func with extracted wires,
                                                                                                            +0.78 ps at worst (runs s5 and e1). The records
                                                                                                            give neither the wire length nor the read
                                                                                                            stage's own slack.
   R18   The lanes cannot stop operands while         serious  The opnd_ready input on the east edge, at    Bench run backpressure, with opnd_ready low in
         write-back stalls. Partial writes to one              the 390 ps budget, holds the output          long stretches and toggled while every result
         bank need a read and a write each, so the             registers and complete collectors while      goes to bank 0 with one lane. wb_ready must fall
         write buffer and skid fill in about 12                write-backs keep draining.                   and recover. Of the parts held for 80 cycles
         cycles and wb_ready falls, but opnd_valid                                                          under a full write buffer, the first three must
         continues while the collectors and skid                                                            leave on consecutive edges.
         drain.
   R19   A write-back can starve behind reads. A loop serious  A write-back that has lost 16 bank cycles    Bench run backpressure, with a bank-0 write-back
         of reads to bank 0 keeps a read pending               takes first priority. For a partial write    and with bursts of 6 to 11 of them under a
         every cycle, the buffer never fills and no            the count applies to its read and again to   steady stream of bank-0 reads. The thread's
         read waits on it, so the release of its slot          its write.                                   release must be accepted within 200 cycles.
         never completes and a dispatch waiting for                                                         Murphi pipeline model, starvation property at a
         the space hangs.                                                                                   bound of two lost cycles (Dawn-GRF reference
                                                                                                            models, section 4.2).
   R20   With every clock gate forced on in reset,    serious  That register's gate is kept out of the      Bench run reset_core, with a core reset swept
         the clk-side read-data hold register loads            reset override, and its load enable is low   over 26 THREAD reads. Each must return the word
         the register mux while an acknowledged read           in reset.                                    from before the reset or that of the repeated
         crosses to rp_clk, and the rp_clk side                                                             access, and at least one must keep the word from
         returns overwritten data.                                                                          before.
   R21   After a register-port reset, an OWNER_DATA   serious  The clk side abandons a waiting access when  Bench run reset_rp, with four OWNER_DATA reads
         read left waiting behind owner-map writes             its synchronized request falls, and it       behind the owner-map writes of a 512-granule
         completes, and its acknowledge is taken for           acknowledges only a request that has stayed  grant. Each is cut by a register-port reset and
         the next request, a write to ERROR, which is          high since its access began.                 followed by a write to ERROR that must clear it.
         reported done but never happens.
   R22   The number of parts returned for an          minor    Exactly one part is returned, with opnd_part Bench run errors, with operations on a free slot
         operation on a free slot was undefined,               0 and opnd_error set.                        that was SIMD32, and the directed case of
         since the width copy at the input may say                                                          counterexample C1, in which such an operation
         SIMD32 while the cleared table says SIMD8.                                                         waits across a new grant of the slot as SIMD16
                                                                                                            or SIMD8. Each must give exactly one error part.
   ===== ============================================ ======== ============================================ ================================================

Row R23 has a structural check only, and four rows are covered in part. R4
is not run with rst_n falling just before an edge or with rp_clk stopped.
R6 is measured by the project's own bench at four collectors only, and at
other counts from copies of the testbench (runs m1 and m2). R7 has a count
of the whole block but none of the collectors alone. R17 is covered by the
slack of every path, but no record gives the wire length or the read
stage's own slack. R1 passes the workload run, but release 1.2 falls below
its limit again with lanes that hold (row G6).

2. Implementation changes
=========================

The architecture changed in seven points during implementation, and the
Dawn-GRF block specification describes each of them. The changes and the
runs that cover them are listed below.

.. table:: Implementation changes and their coverage

   ======= ============================================================ ======================================================================
   Change  Description                                                  Covered by
   ======= ============================================================ ======================================================================
   \(a)    The write-back skid and write buffer are one pool of six     Bench run hazards, with an older full write-back and a younger merge
           entries whose data never move, and while the pool holds four read waiting for one bank in every bank (run b1). Bench run
           or more entries only the oldest takes first priority.        backpressure, with a full write-back to each bank under a stream of
                                                                        120 single-lane write-backs and its release within 40 cycles. Bench
                                                                        run workload (run s5).
   \(b)    A collector is held at least three cycles, bound at E2,      Bench run latency, 4 cycles and a peak of 1.000 op/cycle (run s5).
           captured at E3, unloaded at E4 and bindable again from E5.   Bench run backpressure, with parts held under a full write buffer that
                                                                        must leave on consecutive edges.
   \(c)    The granule add and bank rotation are made in lookup, and a  Bench run hazards, with the directed cases of counterexamples C3 to
           part that waits on a write-back stays in lookup.             C6, and bench run latency (run s5).
   \(d)    The allocator registers every dispatch and release field     Placed timing of runs p2 and p3. Bench run alloc, with 192 releases
           before it decides, and it masks a release with a late        raced by operations of their own slot and with releases decided while
           compare of the slot of the entering operation (op_enter).    a search is set up (run b1).
   \(e)    op_ready is computed from the thread table and the width     Bench run latency, with operations accepted at the edge of their own
           being granted at the same edge, with no separate width copy. slot's grant and at the edge of another slot's grant (run s5).
   \(f)    The clk-side acknowledge of the register port is held        Bench runs reset_core and reset_rp (run s5). The race of row R23
           through a core reset and falls only when the synchronized    has the structural own check tests/reset_race.sh.
           request falls.
   \(g)    The write after a partial-write merge competes for its bank  Bench run backpressure, with bursts of 6 to 11 write-backs, full and
           like any write, with a new count of 16 lost cycles.          mixed, under a steady stream of bank-0 reads (run s5). Murphi pipeline
                                                                        model, starvation property (Dawn-GRF reference models, section 4.2).
   ======= ============================================================ ======================================================================

These changes were reviewed by working concrete cases through them cycle by
cycle against the RTL: same-edge collisions, resets in mid-traffic, a full
pool, back-pressure, starvation bounds, throughput, the five-cycle latency
limit and the port budgets. The one fault found is listed below.

.. table:: Review of the implementation changes

   ===== ============================================ ======== ============================================ ================================================
   No.   Failing case                                 Severity Fix, or reason for none                      Covered by
   ===== ============================================ ======== ============================================ ================================================
   R23   Change (f). rst_n falls just before the clk  minor    Access completion no longer takes            Own check tests/reset_race.sh, which runs
         edge at which a register-port read                    core_reset_n as a term. The synchronous      flow/synth.tcl unchanged and reads its netlist
         completes. The acknowledge flip-flop and the          reset of access_active ends an access at the before and after mapping. The input cones of the
         clock-gate enable of the read-data hold               first edge in reset. The acknowledge and the acknowledge flip-flop and of the hold register's
         register both depend on core_reset_n, which           hold register's load then come from one      gate enable, cut at flip-flop outputs, reach
         asserts asynchronously, and they reach it by          signal that changes only at clock edges, and neither core_reset_n nor rst_n, and in the
         different paths. The acknowledge can                  a read that completes as the reset asserts   generic netlist both hold access_complete. The
         therefore be set while the hold register              is acknowledged with its own data.           check fails on a copy of grf_regs.sv that make
         does not load, or while its gate latch goes                                                        reset-race generates with the term put back. It
         metastable. The acknowledge is held through                                                        is structural. It shows that both loads come
         the reset, so rp_ack rises with the previous                                                       from flip-flop outputs alone, and it neither
         read's word on rp_rdata.                                                                           simulates nor times the race.
   ===== ============================================ ======== ============================================ ================================================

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

3. Speed grade at 1 GHz
=======================

The plan for a second grade, one layout signed off at 900 MHz and at 1 GHz
(dawn_grf_1g), was reviewed in the same way, against the requirements and
release 1.1's reports. Its findings are listed below. Run f1 is release
1.1's flow against the 1 GHz constraints, and runs f2 to f4 judge the
changes at the clock tree and at global route, one mode and corner a
session (runs/f1_1ghz_baseline.rst and runs/f2_1ghz_changes.rst).

.. table:: Review of the 1 GHz grade

   ===== ============================================ ======== ============================================ ================================================
   No.   Failing case                                 Severity Fix, or reason for none                      Covered by
   ===== ============================================ ======== ============================================ ================================================
   G1    Port budgets scaled to the 900 MHz share of  serious  Every port budget keeps the specification's  The 1 GHz limits and constraints
         the cycle (351, 450, 549 ps). A lane that             value in ns (390, 500, 610 and 611.1 ps,     (constraints/dawn_grf_1g_func.sdc), which
         drives wb_data 390 ps after the clock into a          register port 4 ns) at both grades.          differ from the 900 MHz ones in the clk period
         block closed for 351 ps leaves 1,006 ps of                                                         alone. Port paths at SS in runs f1 to f4, and
         path in a 967 ps cycle.                                                                            dawn_grf_1g's sign-off of run c9: input ports
                                                                                                            +13.28 ps, output ports +54.62 ps at SS.
   G2    The worst global-route path, wb_entry_valid  serious  The write-back pool presents a registered    Run f1 against the change at the clock tree:
         to addr_in, runs through the pool's age pick          request per bank, chosen a cycle ahead, so   wd_in -51.30 ps (258 failing) against +195.4 ps,
         into the bank address select, and the SRAM            the macro cycle holds only the choice        addr_in 0.0 against +12.9 ps. No SRAM input is
         inputs stay about 110 ps short at 1 GHz.              between it and the collectors' read. Each    under 111 ps of setup at the clock tree of the
                                                               slice has its own copy of the entry select.  change (runs f3 and f4). Signed at 1 GHz in run
                                                                                                            c9: SRAM inputs +12.21 ps, wd_in +193.9 ps.
   G3    A registered grant offers the entry written  serious  The next request leaves out every entry      Hazard bench tests partial_chain,
         at that edge again, which loses the bank's            granted at the edge. The entry keeps its     read_in_flight and drain_one_bank, each seen
         write cycle and halves the drain of a full            valid bit, name and same-granule block until to fail on planted faults of the hazard logic
         pool. A column write register would let a             the macro is written. No column write        (tests/hazard.sh, tests/hazard_mutants.sh).
         younger partial write-back merge stale                register is added, since wd_in has 195 ps    Locked bench workload 0.847 op/cycle, peak
         lanes.                                                of slack without it.                         1.0, latency 4.
   G4    A fifth operand cycle after the SRAM outputs minor    Removed from the plan. Operand latency       None needed. Bench run latency, 4 cycles.
         shortens none of the failing input paths and          stays 4 cycles.
         holds each collector a cycle longer.
   G5    rst_n recovery at the reset synchronizer     serious  The synchronizer already sat 2.7 um from the Run f1: -81.6 ps at global route with the old
         (about -63 ps at 1 GHz), rel_ready behind it          pin, and 1,040 ps of the arrival was the     reset input delay; +371 ps with the new one on
         (about -24 ps), and inputs into clock-gate            611.1 ps budget counted from the reference   the same database. rel_ready +40.5 ps at global
         enables (-78.7 ps at the clock tree at 900            register's 430 ps clock arrival. The reset   route (run f1). Gate enables behind opnd_ready
         MHz) were not on the plan's list.                     inputs now count from the ideal edge, as     -100.76 ps in run f1 and +1.31 ps in run f2 at
                                                               the bound does. The gate enables lost        the clock tree. Signed at 1 GHz in run c9:
                                                               161 ps to hold cells on the input port's net recovery +365.49 ps, rel_ready +80.11 ps,
                                                               and 15 ps to the flow's reference register;  gate enables +31.69 ps.
                                                               hold cells now sit behind the input buffer
                                                               and the flow chooses references at SS.
   G6    The registered request of G2 adds a cycle to serious  None in releases 1.2 to 1.4, which stand     Project test tests/sustained.sh, the locked
         the life of every pool entry. With lanes              open against the limit. A pool of eight      bench with lanes that hold, which fails on
         that lower opnd_ready while more than four            entries gives 0.837 in the cycle model (run  releases 1.2 to 1.4 (runs m2, c12, c13). Cycle
         write-backs are overdue, four collectors              m2) and 0.834 to 0.846 on release 1.3's RTL  model +lanes=hold, whose 0.8 check in
         give 0.762 op/cycle (run m2), below the 0.8           (run w2, runs/w1_pool_of_eight.patch). It is model/run.sh fails (run m2).
         limit. The locked bench's lanes read 0.847            the change proposed for the next release.
         while write-backs fall up to 633 cycles
         behind.
   ===== ============================================ ======== ============================================ ================================================

Row G6 was found by run m2 on release 1.2's RTL, and it is the one row of
the table without a fix in a release.

4. Request order and crossings in release 1.2
=============================================

Two faults were found in release 1.2's RTL by working cases through the
interface specification's ordering and reset rules. Neither changes the
architecture. Both are fixed in release 1.3, and each has a directed test
in the request-order bench (tests/order.sh, ``make order``), which fails on
release 1.2's RTL and on a copy of the current RTL with the fault put back.
The rows are listed below.

.. table:: Faults of release 1.2

   ===== ============================================ ======== ============================================ ================================================
   No.   Failing case                                 Severity Fix, or reason for none                      Covered by
   ===== ============================================ ======== ============================================ ================================================
   H1    Slot 0 holds granules 0 to 175 and slot 3    serious  A release is also decided in the cycle that  Test release_before_grant, rel_valid rising in
         is free. A dispatch of slot 3 for 8                   registers the found run. The run is then     each of cycles 0 to 12: REL_FREE and slot 3
         registers would be granted in cycle 12.               dropped, disp_ready is not raised and the    live at base 176 for 0 to 10, the grant and
         Its release, rising in cycle 10, is taken             search starts again after the release.       then the release of the new thread for 11 and
         after the grant and frees the new thread,                                                          12. Release 1.2 fails at 10.
         with no REL_FREE.
   H2    A register-port reset whose first rp_clk     serious  No reset loads a register that crosses       Test regport_reset, the first rp_clk edge of the
         edge falls between the end of the clearing            between clk and rp_clk: the gates of the     reset swept over 13 clk edges around the end of
         and the next clk edge reloads the held                held fields, their clk-side copy and         the clearing at four phases. OWNER_SEL must read
         request from pins that rp_req never                   rp_rdata open only within the handshake.     0 or 0x105. Release 1.2 reads 0x20A at one edge.
         qualified. The waiting access starts from
         them and writes OWNER_SEL 0x20A, not 0x105.
   ===== ============================================ ======== ============================================ ================================================

Since release 1.4 a release of the dispatched slot also drops the found
run through row H3's term, so the planted fault of release_before_grant
removes both terms. Test other_release_before_grant catches row H1's term
alone: slot 1 holds granules 0 to 7 and slot 0 granules 8 to 183, and a
release of slot 1 raised in cycle 0 to 10 of an 8-granule dispatch of slot
3 gives slot 3 base 0, in cycle 11 or 12 base 184.

5. Request order in release 1.3
===============================

One fault was found in release 1.3's RTL by the same reading of the
interface specification's ordering rules (section 8, dispatch and release
of one slot). It is the rule of row H1, for a release that operations of
its slot hold back. It is fixed in release 1.4, and its directed test in
the request-order bench fails on release 1.3's RTL and on a copy of the
current RTL with the fault put back.

.. table:: Fault of release 1.3

   ===== ============================================ ======== ============================================ ================================================
   No.   Failing case                                 Severity Fix, or reason for none                      Covered by
   ===== ============================================ ======== ============================================ ================================================
   H3    Slot 0 holds granules 0 to 175 and slot 3    serious  A dispatch waits while a release of its own  Test held_release_before_grant, disp_valid
         is free. An OP_FREE part of slot 3 is held            slot is registered, also while operations    rising 3 cycles before to 4 cycles after
         at the operand pins, and its release waits            or write-backs of the slot hold it: no       rel_valid, opnd_ready rising in cycle 3, 8, 12,
         for it from cycle 0. A dispatch of slot 3             decision is made, no search starts, and the  16, 23 or 39 (48 cases): REL_FREE, the release
         for 8 registers is granted before the part            found run is dropped as for a release taken  ahead of the grant and slot 3 live at base 176
         leaves, and the release then frees the new            in that cycle. The terms use registered      in each. With disp_width 3 raised in cycle 0 to
         thread, with no REL_FREE.                             slots only.                                  4 (5 cases) the refusal follows the release.
                                                                                                            Release 1.3 fails 35 of the 53: every grant
                                                                                                            case with opnd_ready rising in cycle 16 or
                                                                                                            later, 5 of 8 at cycle 12, 1 at cycle 8 and
                                                                                                            the 5 refusals.
   ===== ============================================ ======== ============================================ ================================================
