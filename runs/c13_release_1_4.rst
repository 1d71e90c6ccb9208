.. ----------------------------------------------------------------------------
.. c13_release_1_4.rst  Release 1.4 laid out and signed off, run c13
.. ----------------------------------------------------------------------------

=====================================================================
Run c13: release 1.4, a release held back by operations of its slot
=====================================================================

1. Cause and change
===================

Release 1.3 still granted a dispatch ahead of a release of its own slot
that operations or write-backs of that slot held back (Dawn-GRF design
review, row H3). In grf_alloc a registered release of the dispatched slot
held the dispatch back only when the slot was live. For a free slot IDLE
started the search, and FOUND granted whenever release_idle was low, which
is exactly while operations or write-backs of the release's slot hold it.
The release was then accepted after the grant and freed the new thread,
with no REL_FREE.

Commit b9cffcd makes a dispatch wait while a release of its own slot is
registered (release_presented, in every IDLE decision), and drops the
found run in FOUND when a release of the request's slot is registered
(release_requested), as for a release taken there. Both terms come from
registers, so the late op_slot compare stays off disp_ready.

Test held_release_before_grant of tests/order.sh (48 cases: disp_valid
rising 3 cycles before to 4 cycles after rel_valid, opnd_ready rising in
cycle 3, 8, 12, 16, 23 or 39) passes on b9cffcd and fails 30 of 48 cases
on e314af4's RTL: the grant comes first, THREAD 3 reads 0 and ERROR holds
OP_FREE alone. Five cases with disp_width 3, raised in cycle 0 to 4 with
opnd_ready rising in cycle 23, were added after the run (the commit after
082f826): the refusal follows the release on b9cffcd's RTL and comes
first, in cycle D + 2, on e314af4's. In every passing case rel_ready comes two cycles after the
part leaves and disp_ready 12 cycles after rel_ready (7 + c with c = 5).
Since the new term alone keeps a release of the dispatched slot ahead of
the grant, test other_release_before_grant (7fe37c4) was added for release
1.3's term, with a release of another slot.

2. Run
======

``make views THREADS=12 JOBS=12`` in the main checkout from 22:29 to
01:13 (2 h 44 min), on
b9cffcd's RTL (the commits after it up to 339472c change tests and
documents only). Synthesis, floorplan and placement were made again, since
the RTL's checksum had changed, and every later stage followed. A CI run
(three threads, 22:46 to 23:16) and the global-route judge (six
single-thread sessions) shared the machine for part of the clock tree and
global route; the detailed route had it to itself.

.. table:: Stage times of run c13 (stage logs)

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   kit to placement       about 13 min synthesis 44,537 cells, placed 50,278
   clock tree             656 s        and the shift-mode hold pass, 162 s
   global route           1,101 s      and the shift-mode hold pass, 139 s
   detailed route         5,958 s      0 violations, peak 26.9 GB
   final, ECOs            about 5 min  buffer ECO nothing to buffer
   views of both grades   about 10 min Liberty one corner a session
   ====================== ============ ==========================================

The make was run to the views alone, since sign-off's rebuilt and record
checks compare the committed views and figures, which were release 1.3's.
The views were committed (3ba5027) and each level was signed off with
``--record`` on the same build, side by side in two checkouts with seven
jobs each.

3. Judging before detailed route
================================

The placement's own estimate at 1 GHz was -7.40 ps at SS with ideal clocks
(release 1.3: -14.86 ps), from wb_slot[3] through the write-back pool's
slot compare and release_idle to disp_error, disp_ready and the allocator
state, the path class that release 1.3 already had. The flow went on.

flow/judge.sh on the global-route database at 1 GHz, one mode and corner
a session::

   judge: func SS setup worst -0.42 ps tns -0.8 ps from u_op_front.g_entry[0].slot_q[0] to u_op_front.g_entry[2].u_clock_gate.u_icg/ENA
   judge: func FF hold worst +5.28 ps from opnd_src0[128]$_DFF_P_/QN to opnd_src0[128]
   judge: func TT setup worst +121.99 ps from u_core_reset_sync.u_stage2/QN to disp_ready
   judge: shift FF hold worst +5.28 ps (the same path)
   hold_census: 2157 hold cells, 157.3 um2, of 47138 instances without taps and fill (4.6%)

No overflow (wire 686,546 um at global route). Setup at SS was within the
10 ps that the stage allows and the FF hold above zero, so the detailed
route was started. Before the ECO the routed database read -7.6 ps of
setup at SS at 1 GHz and -0.5 ps of hold at FF in func, and -2.6 ps of
hold at SS in shift, in the flow's sessions (release 1.3: -13.5 ps setup).
The ECO swapped 56 cells in func (2 for setup) and 7 in shift, and read
0.0 in both modes after.

4. Sign-off
===========

Both levels with ``--record``, side by side with seven jobs each (01:13 to
01:40)::

   SIGNOFF PASS dawn_grf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dawn_grf_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slack of each check is listed below against release 1.3 (run
c12). The paths are the same at both grades unless named.

.. table:: Worst slack, run c13 against release 1.3 (ps)

   ====== ====== ======= =========== =========== =========== ===================================================
   Mode   Corner Check   1.3 1 GHz   1.4 900 MHz 1.4 1 GHz   Worst path of release 1.4
   ====== ====== ======= =========== =========== =========== ===================================================
   func   SS     setup   +4.14       +113.04     +2.04       collector_pending[3] to addr_in[0] of the bank 3,
                                                             slice 0 SRAM (typical-only SRAM view)
   func   TT     setup   +139.48     +243.09     +132.09     disp_regs[4] to u_alloc.dispatch_regs_bad
   func   FF     hold    +4.55       +5.21       +5.21       g_slice[0] collector 3 source 0 capture_q[61] to
                                                             opnd_src0[61]
   func   SS     hold    +13.13      +18.71      +18.71      regs_read_data[28] to free_map[7] (scan input)
   shift  SS     hold    +6.96       +5.99       +5.99       regs_read_data[19] to rp_rdata[19]
   shift  FF     hold    +4.55       +5.21       +5.21       as func FF
   func   SS     output  +49.67      +147.63     +36.63      core reset synchronizer to disp_ready
   ====== ====== ======= =========== =========== =========== ===================================================

The other figures are listed below (report.json of each level, the own
checks on the same build).

.. table:: Figures of run c13 against release 1.3 (run c12)

   ================================ ================ ================
   Figure                           Release 1.3      Release 1.4
   ================================ ================ ================
   synthesized cells (sign-off)     44,414           44,517
   placed cells, without taps       47,166           47,118
   cells and macros with taps       54,328           54,280 (1.13)
   cell area                        7,473.9 um2      7,437.1 um2
   wire length                      579,229 um       578,144 um
   power on the workload, TT        87.25, 96.27 mW  87.00, 95.99 mW
   IR drop VDD, VSS (900 MHz)       0.73%, 0.57%     0.73%, 0.76%
   IR drop VDD, VSS (1 GHz)         0.81%, 0.63%     0.81%, 0.85%
   worst slew, capacitance          0.242 ns, 13.7   0.245 ns, 13.6 fF
   clock-pin slew at TT             34.14 ps         28.68 ps
   port skew of clk, SS             30.4 ps          25.3 ps (limit 50.0
                                                     at 1 GHz)
   clk arrival at SS (own check)    389.2 to 498.1   377.0 to 475.8 ps
                                    ps (108.9)       (98.8)
   hold-repair cells                2,156 (161.1     2,157 (157.3 um2)
                                    um2)
   SLVT share                       206 (0.4%)       149 of 47,118 (0.3%)
   coverage, lines and branches     628/632, 204/206 628/632, 204/206
   mutants, all and control         30/30, 19/20     30/30, 19/20
   workload, op/cycle               0.847            0.847
   ================================ ================ ================

The VSS drop at 1 GHz is now worst at a clock buffer (clkbuf_2_2_0_clk,
5.93 mV) rather than at an SRAM. Coverage misses the four lines of the
found-run release branch (grf_alloc.sv lines 210 to 213), because the
locked bench never presents a release in that cycle. The request-order
bench reaches them, but it is a project test and does not count in
sign-off. The mutant draw counts 30 of 30 with the hazard bench, and
control mutant 105 survives as before.

The own checks of ``make checks`` were run by their commands on the same
build, after the final GDS had been streamed again from run c13's final
DEF with the make rule's command (``make views`` does not write it). Every
one passed: floorplan (outline 1.401, 8 chains of 1,002 and 1,003),
instance count (54,280 cells and 20 macros), SLVT share, clock report,
hold census, withdrawn shape (120 views), scan shift, four-state (6,600
checks) and macro clock gating.

5. Release bars
===============

Run r9 is ``signoff run signoff/LEVEL.toml --release -j 7 --out
build/signoff-release-LEVEL`` at both levels side by side on run c13's
build with the views and record of 035d0d5 (01:40 to 02:05)::

   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dawn_grf_1g: 30 passed; not applicable: frozen, antenna, levels, faults

Both ended with that verdict (their exit codes were not kept), with lock,
rebuilt and record (18 of 18 items) among the checks that passed. At a release the mutant draw counts the locked bench
alone, so mutant 27 (grf_wb.sv:271) is listed as a survivor beside control
mutant 105, as in releases 1.2 and 1.3.

6. Function on release 1.4
==========================

.. table:: Project tests on b9cffcd's RTL

   ================================ ================================================
   Test                             Result
   ================================ ================================================
   tests/order.sh                   all four tests pass, all four planted faults
                                    caught; held_release_before_grant fails 35 of
                                    53 cases on e314af4's RTL
   signoff --only lock, design,     PASS, coverage 628/632 and 204/206, mutants
   bench, coverage, mutants         30/30 and 19/20
   tests/sustained.sh, seeds 1-5    0.759, 0.761, 0.755, 0.765, 0.765, every seed
                                    fails its 0.8 (row G6, as on release 1.3)
   CI (.ci/run), fresh clone of     4 passed, 1,763 s, beside this run's flow
   339472c, empty HOME, THREADS=3
   CI, the same, of 460e3bb         4 passed, 1,523 s, beside section 8's make
   CI, the same, of 4a633c2         4 passed, 1,336 s, alone
   ================================ ================================================

7. Not checked
==============

* No clean ``make signoff`` of release 1.4 from an empty build folder has
  been run. The make was run to the views, and the record, the release
  bars and the final GDS stream were started by hand on its build. The
  ``make signoff`` of section 8 then ran on that build and remade no
  stage.
* held_release_before_grant holds the release by an operation's part at
  the operand pins. A release held by a write-back of its slot, or waiting
  for an owner-map sequence, is not driven by any test. The new terms do
  not depend on what holds the release (release_pending and the slots
  alone), and the owner-map sequence decides nothing until it ends.
* tests/hazard.sh and tests/reset_race.sh ran only inside CI's
  ``ci-checks`` step on 339472c, where they passed.
* The worst setup at 1 GHz (+2.04 ps) is at an SRAM address input, whose
  timing rests on the SRAM's typical-only view. The routed-against-global
  correlation of the SRAM inputs was not measured on this run.
* The clk skew at the registers (98.8 ps at SS) was not traced to its
  branches.
* The DRC deck ran on the same 82 of 408 windows as before.

8. make signoff on the same build
=================================

``make signoff THREADS=12 JOBS=12`` from the main checkout at 460e3bb
(release 1.4's RTL, flow, views and record, with the later test and
document commits), on run c13's build, 02:06 to 02:43. Every stage was up
to date, so the make went straight to its sign-off rule: both levels side
by side with six jobs each, then ``make checks``::

   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dawn_grf_1g: 30 passed; not applicable: frozen, antenna, levels, faults

The record was compared (not written) and passed, every own check passed,
and the make printed no error.
