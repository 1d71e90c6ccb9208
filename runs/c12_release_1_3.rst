.. ----------------------------------------------------------------------------
.. c12_release_1_3.rst  Release 1.3 laid out and signed off, run c12
.. ----------------------------------------------------------------------------

=====================================================================
Run c12: release 1.3, the request-order and crossing fixes
=====================================================================

1. Cause and change
===================

Release 1.2 had two RTL faults (Dawn-GRF design review, section 4). A
release of a dispatch's own free slot registered in the cycle that
registers the found run (6 + c) was decided after the grant and freed the
new thread, with no REL_FREE (row H1). The clock gates of the registers
that cross between clk and rp_clk were forced open in reset, so a
register-port reset reloaded the held request from unqualified pins, and
an access waiting for the end of the clearing could write them (row H2).

Commit 935fe8a decides a release in the found-run cycle too and drops the
run, and opens the gates of the held fields, of their clk-side copy and of
rp_rdata only within the handshake. Its first placement (this run, stopped
at the clock tree) read -86.50 ps at SS at 1 GHz against -37.35 ps for
release 1.2::

   wb_slot[2] (in) -> input6397/Y (BUFx2) -> ... -> u_alloc.run_count[0]/D
   wns max -86.50
   tns max -2985.57

The new release decision had put the write-back input's slot compare into
the load enables of run_last and run_count, and through a shared if-chain
into run_base. Commit b6d875e loads run_last and run_count in every
found-run cycle, whose values a dropped run never reads, and gives run_base
a block of its own. The placement then read -14.86 ps (u_wb same_pair
registers, the release 1.2 class), and the flow went on.

2. Run
======

``make signoff THREADS=12 JOBS=12`` of b6d875e in the main checkout, with
an empty build folder, from 17:11. It shared the machine with a CI run
(three threads, until 17:58), the global-route judge (six single-thread
sessions at low priority), tests/sustained.sh and run w2's function runs,
so its detailed route took 5,782 s (run c11: 3,981 s).

.. table:: Stage times of run c12 (stage logs)

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   kit to placement       about 20 min synthesis 44,414 cells, placed 50,233
   clock tree             606 s        and the shift-mode hold pass, 89 s
   global route           757 s        and the shift-mode hold pass, 153 s
   detailed route         5,782 s      0 violations, peak 26.5 GB
   final, ECOs            6 min        buffer ECO nothing to buffer
   views of both grades   about 12 min Liberty one corner a session
   ====================== ============ ==========================================

The make's own sign-off step was stopped once the views were written,
because its rebuilt and record checks compare release 1.2's views and
figures. The views were committed (97d3d53) and each level was signed off
with ``--record`` on the same build, side by side in two checkouts with
seven jobs each (19:51 to 20:30). The final GDS for the own check of
withdrawn shapes was streamed by the make rule's command after that
(the make had been stopped before it).

3. Judging before detailed route
================================

flow/judge.sh on the global-route database at 1 GHz, one mode and corner
a session::

   judge: func SS setup worst +0.72 ps from u_wb.check_slot[1] to u_wb.g_first[3].g_second[4].g_pair.same_pair
   judge: func FF hold worst +10.01 ps from g_slice[0].u_slice.entry_data[291] to g_bank[2] ... wd_in[35]
   judge: shift FF hold worst +10.01 ps (the same path)
   hold_census: 2156 hold cells, 161.1 um2, of 47186 instances without taps and fill (4.6%)

No overflow (wire 686,800 um at global route). Before the ECO the routed
database read -13.5 ps at SS at 1 GHz in the flow's session (release 1.2:
-4.9 ps), and four setup swaps closed it. The ECO swapped 48 cells in func
and 11 in shift. One hold end stayed under its 10 ps aim
(u_op_front.g_entry[1].source_q[15], from op_src2[1]), and it is the worst
hold path at sign-off.

4. Sign-off
===========

Both levels with ``--record``::

   SIGNOFF PASS dawn_grf: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dawn_grf_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slack of each check is listed below against release 1.2 (run
c9). The paths are the same at both grades unless named.

.. table:: Worst slack, run c12 against release 1.2 (ps)

   ====== ====== ======= =========== =========== =========== ===================================================
   Mode   Corner Check   1.2 (1 GHz) 1.3 900 MHz 1.3 1 GHz   Worst path of release 1.3
   ====== ====== ======= =========== =========== =========== ===================================================
   func   SS     setup   +1.24       +115.14     +4.14       run_base (table_write_base[7]) to the free-map
                                                             clock-gate enable in u_alloc
   func   TT     setup   -           +250.49     +139.48     disp_regs[4] to u_alloc.dispatch_regs_bad
   func   FF     hold    +7.38       +4.55       +4.55       op_src2[1] to u_op_front.g_entry[1].source_q[15]
   func   SS     hold    +16.35      +13.13      +13.13      op_slot[3] to u_op_front.g_entry[2].slot_q[3]
   shift  SS     hold    -           +6.96       +6.96       regs_read_data[16] to rp_rdata[16]
   shift  FF     hold    +5.65       +4.55       +4.55       as func FF
   func   SS     output  -           +160.67     +49.67      core reset synchronizer to rel_ready
   ====== ====== ======= =========== =========== =========== ===================================================

The other figures are listed below (report.json of each level, the own
checks on the same build).

.. table:: Figures of run c12 against release 1.2 (run c9)

   ================================ ================ ================
   Figure                           Release 1.2      Release 1.3
   ================================ ================ ================
   synthesized cells                44,466           44,414
   placed cells, without taps       47,204           47,166
   cells and macros with taps       54,366           54,328 (1.13)
   cell area                        7,436.2 um2      7,473.9 um2
   wire length                      571,809 um       579,229 um
   power on the workload, TT        87.05, 96.05 mW  87.25, 96.27 mW
   IR drop VDD, VSS (900 MHz)       0.73%, 0.65%     0.73%, 0.57%
   IR drop VDD, VSS (1 GHz)         0.81%, 0.72%     0.81%, 0.63%
   worst slew, capacitance          0.227 ns, 13.6   0.242 ns, 13.7 fF
   clock-pin slew at TT             32.07 ps         34.14 ps
   port skew of clk, SS             21.9 ps          30.4 ps (limit 50.0
                                                     at 1 GHz)
   clk arrival at SS (own check)    398.9 to 481.5   389.2 to 498.1 ps
                                    ps (82.6)        (108.9)
   hold-repair cells                2,464            2,156 (161.1 um2)
   SLVT share                       122 (0.3%)       206 of 47,166 (0.4%)
   coverage, lines and branches     624/624, 200/200 628/632, 204/206
   mutants, all and control         30/30, 19/20     30/30, 19/20
   workload, op/cycle               0.847            0.847
   ================================ ================ ================

Coverage misses the four lines of the new found-run release branch
(grf_alloc.sv lines 203 to 206), because the locked bench never presents
a release in that cycle. The request-order bench (tests/order.sh) reaches
it, but it is a project test and does not count in sign-off. The mutant
draw counts 30 of 30 with the hazard bench and 29 of 30 with the locked
bench alone, as in release 1.2; control mutant 105 survives as before.

The own checks of ``make checks`` were run by their commands on the same
build. The withdrawn-shape check failed first, because the final GDS did
not exist (the make had been stopped before it), and passed once the GDS
was streamed. Every other own check passed at the first run: floorplan (outline 1.401, 8
chains of 1,002 and 1,003), instance count (54,328 cells and 20 macros),
SLVT share, clock report, hold census, scan shift, four-state (6,600
checks) and macro clock gating. Withdrawn shape then passed over 120
views.

5. Release bars
===============

Run r8 is ``signoff run signoff/LEVEL.toml --release -j 7 --out
build/signoff-release-LEVEL`` at both levels side by side on run c12's
build with the views and record of e314af4 (20:31 to 21:11)::

   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dawn_grf_1g: 30 passed; not applicable: frozen, antenna, levels, faults

Both exited 0, with lock, rebuilt and record among the checks that passed.
At a release the mutant draw counts the locked bench alone, so mutant 27
(grf_wb.sv:271) is listed as a survivor beside control mutant 105, as in
release 1.2.

6. Function on release 1.3
==========================

.. table:: Project tests on b6d875e

   ================================ ================================================
   Test                             Result
   ================================ ================================================
   tests/order.sh                   both tests pass, both planted faults caught;
                                    both fail on release 1.2's RTL
   tests/hazard.sh                  all tests pass
   tests/reset_race.sh              pass, planted core reset term caught
   tests/sustained.sh, seeds 1-5    0.759, 0.761, 0.755, 0.765, 0.765, every seed
                                    fails its 0.8 (row G6, as on release 1.2)
   CI (.ci/run), fresh clone,       4 passed, 1,433 s, beside this run's flow
   empty HOME, THREADS=3
   ================================ ================================================

7. Not checked
==============

* The make was not run to its end in one command: its sign-off step was
  stopped and the sign-off runs started by hand on the same build, and the
  final GDS was streamed by hand with the make rule's command.
* Hold at FF is +4.55 ps, 1.1 ps less than release 1.2, on an input-port
  path whose hold cell the ECO could not mend within its setup budget.
* The clk skew at the registers grew from 82.6 to 108.9 ps at SS. It
  was not traced to its branches.
* The DRC deck ran on the same 82 of 408 windows as before.
