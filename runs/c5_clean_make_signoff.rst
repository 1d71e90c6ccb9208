.. ----------------------------------------------------------------------------
.. c5_clean_make_signoff.rst  Clean make signoff of commit 3253489, run c5
.. ----------------------------------------------------------------------------

==================================================
Run c5: make signoff from a fresh clone of 3253489
==================================================

1. Run
======

Commit 3253489 holds the flow of run c4 (commit 4148313, with run g1's
slew repair) and the views of run c4's build (commit c793e7f). It was
cloned into a new folder on a machine whose build cache was empty, with
the build folder an empty link, and built with one command at twelve
threads, started first in the session::

   make signoff THREADS=12 JOBS=12

The command exited 0 after 6,479 s (1 h 48 min; peak memory 28.4 GB, in
the detailed route). CI ran beside it for its first ten minutes, on three
threads. Nothing else shared the machine during the detailed route.

.. table:: Stage times of run c5 (from the make log)

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   clock tree             361 s        and the shift-mode hold pass, 72 s
   global route           427 s        and the shift-mode report
   detailed route         4,067 s      28.4 GB at most, 0 violations, 0 opens
   final                  21 s         fill, database, extraction
   buffer ECO             46 s         0 nets over 320 ps, nothing to buffer
   ECO                    116 s        func pass 59 s, shift pass 57 s
   whole command          6,479 s      synthesis to make checks
   ====================== ============ ==========================================

Run c4's detailed route of the same database took 12,192 s while other
routes shared the machine; alone it took a third of that.

2. Sign-off
===========

The sign-off step ran the whole configuration with twelve jobs, in both
modes at SS, TT and FF, and ended::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  drc          3 of 3 items passed, 555 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults

rebuilt passed, so the views that this build made equal the ones
committed under views/. ``make checks`` then passed every own check::

   floorplan check: all 9 items passed
   PASS instance_count: 58790 cells and 20 macros, 1.22 of the planned 48000
   PASS vt_share: 79 SLVT of 51628 cells, 0.2%
   PASS macro_clock_gate: 800 cycles, 8 macro clocks, 360 reset, 591 busy and 5385 idle macro cycles

with clock_report, no_withdrawn_shape, scan_shift and four_state passing
as in run c4. The figures line of the report::

   setup_slack_ns=0.000403 hold_slack_ns=0.003389 power_mw=87.623
   wire_length_um=5.8423e+05 die_area_um2=39358 cell_area_um2=7689
   timed_endpoints=44139 bench_ops_per_cycle=0.832

Every figure equals run c4's (same flow and thread count).

.. table:: Worst path of each corner, mode func, run c5

   ====== ===== =========== ============================================ ==============================================================
   Corner Check Slack       Start                                        End
   ====== ===== =========== ============================================ ==============================================================
   SS     setup +0.40 ps    u_op_front.wb_entry_valid[2]$_SDFFE_PN0P_/QN g_bank[1].u_bank.g_slice[3].u_sram.u_macro/wd_in[6]
   SS     hold  +14.49 ps   op_slot[0]                                   u_op_front.g_entry[2].slot_q[0]$_DFF_P_/D
   TT     setup +186.6 ps   disp_regs[6]                                 u_alloc.dispatch_regs_bad$_DFF_P_/D
   TT     hold  +9.45 ps    op_slot[0]                                   u_op_front.g_entry[2].slot_q[0]$_DFF_P_/D
   FF     setup +245.8 ps   disp_regs[6]                                 u_alloc.dispatch_regs_bad$_DFF_P_/D
   FF     hold  +3.39 ps    op_slot[0]                                   u_op_front.g_entry[2].slot_q[0]$_DFF_P_/D
   ====== ===== =========== ============================================ ==============================================================

.. table:: Clocks, slews, power and IR drop, run c5

   ============================== =============================================================
   Figure                         Result
   ============================== =============================================================
   port skew, clk, func           48.2 ps SS, 36.0 ps TT, 28.3 ps FF (at most 55.6 ps), 2,679
                                  port registers, mean arrival 399.1 ps at SS
   port skew, rp_clk, func        0.8 ps SS, 1.6 ps TT, 1.6 ps FF (at most 500 ps), 54 registers
   clock pin slew, TT             39.0 ps (at most 60), 0 of 7,872 pins over
   worst data slew                0.237 ns SS, 0.228 ns TT, 0.231 ns FF at _37518_/B1 (at most 0.32)
   power, workload, TT, func      87.62 mW
   static IR drop                 VDD 0.737% (5.16 mV), VSS 0.578% (4.04 mV), at most 2%
   DRC deck                       passes on 82 of the die's 408 windows
   ============================== =============================================================

3. The two thin margins, read
=============================

Neither margin is lost in this run, but both are thin, so their paths
were read with OpenSTA (one corner a session, report_checks -format
full_clock_expanded): first at global route with placement estimates,
then on run c5's signed database with the view SPEF of the corner.

Setup at SS (+0.40 ps, read on the signed database, equal to sign-off's).
wb_entry_valid[2] launches at 436.5 ps of clock latency and passes ten
levels of logic, among them a BUFx3 with 18 loads and a BUFx10 with 45
(place3775, place3773), into an OA222 and then three hold buffers
(hold9994, hold9995, hold9996) in front of the SRAM's wd_in[6]. The
SRAM's clock comes through the bank's clock gate copy (ICGx4,
u_icg_copy3) and reaches the macro at 349.0 ps, 87 ps before the
launching register's clock. The margin is spent by the SRAM clocked early
against its source register and by the hold buffers that the SRAM's data
pin carries for the shorter paths that meet there.

Hold at FF (+3.39 ps at sign-off). At global route, op_slot[0] enters
through hold13600 (BUFx5, SLVT) at the north edge, 94 um from the slot
register of entry 2, which sits on the same net as the trunk buffer
(_61201_, BUFx12f) that takes op_slot[0] to the other entries and to the
allocator. Entry 2's clock passes its clock gate and two branch delay
buffers and arrives 42 ps after the port budget's reference register
(277.4 against 235.4 ps at FF with placement estimates); the wire of that
94 um net (30 ps at FF) makes up most of the margin. On the signed
database, the own OpenSTA session read the worst FF hold at +6.82 ps on
another path (opnd_src1[213]) and did not list the op_slot path among its
worst three, so it does not reproduce sign-off's 3.39 ps; the cause of
that 3.4 ps difference was not found in this session. The op_slot path
was therefore read at global route only.

Both readings are listed in the README's open items. The flow was not
changed for them in this session.

4. The sign-off at 5b32f71
==========================

``make signoff THREADS=12 JOBS=12`` was run again in the same folder at
commit 5b32f71, which changes the buffer ECO's route (commits f21ecb3 and
4e4fdfa, run e5). make redid the buffer ECO (no net over 320 ps, the
final database passed on), the ECO, the views, the sign-off and
``make checks`` in 1,778 s::

   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures line equals the clean run's, and every own check passed. The
stages up to the final database were the clean build's, not rebuilt.

5. Not run
==========

The release bars (``--release``) were not run on this build. The DRC
deck covered 82 of 408 windows, as in every earlier run.
