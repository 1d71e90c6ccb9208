.. ----------------------------------------------------------------------------
.. c9_both_grades.rst  Run c9: main routed and signed off at both grades
.. ----------------------------------------------------------------------------

===================================================================
Run c9: the layout of main routed, signed off at 900 MHz and 1 GHz
===================================================================

1. Run
======

Commit 62028f8 was cloned into a new folder, its build folder made a link
to an empty folder, and built with one command, started first in the
session::

   make signoff THREADS=12 JOBS=12

Run c8, the same command on dd91161 (whose flow equals 62028f8's), was cut
off in its detailed route when its machine was shut down; its global
route read the figures below, and nothing else of it is kept. Run c9 had
the machine to itself but for the CI run of 1b25cc9 (three threads, up to
the end of the global route).

.. table:: Stage times of run c9 (from the stage logs)

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   kit and synthesis      34 s         44,466 cells
   floorplan              10 s
   placement              7 min 14 s   with scan swap and stitch
   clock tree             489 s        and the shift-mode hold pass, 100 s
   global route           743 s        and the shift-mode hold pass, 100 s
   detailed route         4,482 s      five passes and stubborn tiles, 0 violations
   final                  31 s         fill, database, extraction
   buffer ECO             62 s         nothing to buffer
   ECO                    151 s        func pass 82 s, shift pass 69 s
   views                  about 7 min  both grades
   to the sign-off step   1 h 59 min
   ====================== ============ ==========================================

The detailed route ran 22,746, 4,057 and 3,279 violations in its first
three passes (run c7: 23,353, 4,457 and 3,718) and ended at 0.

The make was stopped at the start of its sign-off step, as planned, since
the committed views were still run b2's and the record held no
dawn_grf_1g rows, so rebuilt and record had to fail. The sign-off of
dawn_grf had started and read rebuilt failing on the five Liberty and SDC
files of the 900 MHz grade (the LEF equal), as it must. The make's own
checks step was then streaming build/final/dawn_grf.gds; the stream
completed ("wrote build/final/dawn_grf.gds with 134 cells") and ``make
checks`` below read it.

2. Global route
===============

The global route's own two-corner session read -70.7 ps of setup at SS
before its repair and -0.2 ps after (hold 0.0 ps at FF), with the SRAM
clock allowance of 7 ps; run c8 read the same. 20 of 8,048 register
clock pins have a slew over 60 ps at this stage, the SRAM clock pins of
banks 2 and 3 (65.7 ps at most); sign-off's worst clock-pin slew on the
routed block is 32.07 ps at TT against 60 ps.

``make judge-groute`` (flow/judge.sh: one mode and corner a session, at
1 GHz) on run c9's global-route database gave every figure of run f4's
(runs/f2_1ghz_changes.rst, section 5), as run c8's had:

.. table:: Worst slack at global route, run c9, one mode and corner a session

   ====== ====== ======= ============ =========================================================
   Mode   Corner Check   Slack        Worst path
   ====== ====== ======= ============ =========================================================
   func   SS     setup   -0.24 ps     u_op_front.g_entry[0].slot_q[1] to the ENA of
                                      u_op_front.g_entry[2]'s clock gate (TNS -0.2 ps)
   func   SS     hold    +28.81 ps    capture_q[55] to opnd_src1[55]
   func   TT     setup   +122.25 ps   the core reset synchronizer to disp_ready
   func   TT     hold    +17.67 ps    u_alloc.search_order[1] to search_shift[1] SI
   func   FF     setup   +174.39 ps   the core reset synchronizer to disp_ready
   func   FF     hold    +8.41 ps     entry_data[79] to wd_in[15], bank 3 slice 2 SRAM
   shift  SS     hold    +22.26 ps    regs_read_data[7] to rp_rdata[7]
   shift  FF     hold    +8.41 ps     as func FF
   ====== ====== ======= ============ =========================================================

The hold-cell census of the global-route database is that of the signed
database in section 6 (2,464 cells), but for the ECO's swaps of ten BUFx2
and two HB1xp67 to RVT. The aims before detailed routing (setup not under
-10 ps at SS, no hold miss at FF) were met.

3. Sign-off of both levels
==========================

The views that the make had written were copied into views/ of the run's
folder, and each level was signed off with ``--record`` on the same
build, in two copies of the folder side by side with seven jobs each:

.. table:: Sign-off of run c9's build

   =========== ========================== ============== =============================================
   Level       Verdict                    Time           Note
   =========== ========================== ============== =============================================
   dawn_grf    SIGNOFF PASS, 29 passed    about 27 min   record not applicable while it records
   dawn_grf_1g SIGNOFF FAIL, 27 passed    about 27 min   power and ir failed to start (below)
   dawn_grf_1g power and ir passed        about 7 min    ``--only power,ir --record``
   =========== ========================== ============== =============================================

dawn_grf_1g's configuration named its power workload as
``test=workload +seed=1 +period_ns=1.0``, which is neither plusargs nor
one of the bench's run names, and sign-off stopped power and ir with
"power.workload is plusargs, or one of the bench's runs". It now gives
plusargs alone, ``+test=workload +seed=1 +period_ns=1.0``. Sign-off
appends design.json's ``+period_ns=1.111`` after them; the bench takes the
first, and its log reads "run workload seed 1 period 1000 ps". With that
file, power passed (96.05 mW on the workload at TT) and ir passed (0.81%
of VDD), and their figures went into the record. Every other check of the
1 GHz level passed in the full run, slack among them (42 of 42).

``make checks`` passed every own check on the same build: floorplan check,
instance count (54,366 cells and 20 macros, 1.13 of the planned 48,000),
122 SLVT of 47,204 cells (0.3%), clock report, hold-cell census (2,464
cells), no withdrawn shape (120 views), scan shift (8 chains of 1,002 and
1,003 flops), four-state (6,600 checks), macro clock gating (800 cycles).

Views, record and the configuration fix were committed together
(567f997), and run c10 built that commit from a fresh clone
(runs/c10_release_1_2_clean.rst).

.. table:: Worst slack of run c9's build, one mode and corner a session (sign-off)

   ====== ====== ======= =========== =========== ====================================================================
   Mode   Corner Check   900 MHz     1 GHz       Worst path (the same at both grades)
   ====== ====== ======= =========== =========== ====================================================================
   func   SS     setup   +112.24 ps  +1.24 ps    u_op_front.wb_entry_valid[2] to g_slice[0].u_slice.write_entry[1]
   func   SS     hold    +16.35 ps   +16.35 ps   op_slot[2] to u_op_front.g_entry[0].slot_q[2]
   func   TT     setup   +233.50 ps  +122.50 ps  disp_regs[6] to u_alloc.dispatch_regs_bad
   func   TT     hold    +16.62 ps   +16.62 ps   capture_q[27] to capture_q[31], collector 2 of slice 0 (scan link)
   func   FF     setup   +283.00 ps  +172.00 ps  disp_regs[6] to u_alloc.dispatch_regs_bad
   func   FF     hold    +7.38 ps    +7.38 ps    u_bank_arb.wb_slices[15] to the bank 3, slice 3 SRAM
   shift  SS     setup   +3,772.9 ps +3,772.9 ps scan_en to u_alloc.dispatch_slot[1]
   shift  SS     hold    +5.81 ps    +5.81 ps    regs_read_data[17] to rp_rdata[17]
   shift  TT     hold    +8.27 ps    +8.27 ps    regs_read_data[25] to rp_rdata[25]
   shift  FF     hold    +5.65 ps    +5.65 ps    rp_request_addr[7] to u_regs.access_addr[7]
   ====== ====== ======= =========== =========== ====================================================================

The two grades differ in the clk period alone, so each setup figure of
mode func is 111 ps apart on the same path, and hold and shift are equal.
The port skew of clk in mode func is 21.9 ps at SS (g_slice[2].u_slice.
entry_data[346] at 376.7 ps against the mean of 398.6 ps), against 50.0 ps
at 1 GHz and 55.6 ps at 900 MHz; sign-off's figure port_skew_ns, 49.94 ps,
is mode shift's, whose limit is 0.5 ns.

4. Setup before the ECO, at both grades
=======================================

The routed, extracted database before the ECO (build/final), mode func,
SS, read at each grade in a session of its own:

.. table:: Worst SS setup of the routed database before and after the ECO, run c9

   ========= ======================= ============ =================================== ===============
   Grade     Before the ECO          TNS          Read by                             Signed
   ========= ======================= ============ =================================== ===============
   1 GHz     -4.9 ps                 -6.9 ps      the ECO's own session               +1.24 ps
                                                  (build/eco/eco_func.log)
   900 MHz   +106.13 ps              0            flow/correlate.tcl with             +112.24 ps
             (g_slice[0].u_slice.                 FLOW_GRADE=dawn_grf, 18,367
             write_entry[23])                     endpoints
   ========= ======================= ============ =================================== ===============

The ECO's setup round at 1 GHz found 4 endpoints under its 1 ps target and
swapped 3 cells, so its swaps took the last 6 ps of the 1 GHz grade and
none of the 900 MHz grade's margin. Its hold rounds swapped 94 cells for
the hold margin and left 19 endpoints under it (all still positive at
sign-off). Its shift pass read hold at -13.8 ps at SS and -1.4 ps at FF in
its own two-corner session before the swaps and 0.0 after 16 swaps;
sign-off, one corner a session, reads +5.81 ps and +5.65 ps.

5. The SRAM inputs, estimate against extraction
===============================================

flow/net_compare.tcl read the SRAM input pins on run c9's global-route
database (estimated global routes, with the 7 ps SRAM clock allowance) and
on its final database (build/final/dawn_grf.spef), both with the 1 GHz
constraints of mode func at SS, and flow/net_compare.py set them side by
side (all 1,328 pins, same driver and sinks on every one). Release 1.1's
reading, run c7 at 900 MHz without the allowance, is from
runs/f2_1ghz_changes.rst, section 4.

.. table:: Routed minus estimated setup slack at the SRAM inputs (ps)

   ================================== ======== ======== ======== ========
   Reading                            Mean     Stdev    Min      Max
   ================================== ======== ======== ======== ========
   run c7, before the allowance       -7.03    14.39    -51.61   +36.51
   run c9, with the 7 ps allowance    +4.61    12.17    -29.48   +60.53
   run c9, the allowance taken out    -2.39    12.17    -36.48   +53.53
   ================================== ======== ======== ======== ========

The last row is the second less the 7.00 ps that the allowance adds to
every pin's estimate. The estimate now holds on average, with 4.6 ps to
spare, and the worst pin loses 29.5 ps against 51.6 ps. The parts of the
change: capture clock at the macro -33.88 ps and launch clock at the
register +32.17 ps (the routed clock tree is faster everywhere, by about
the same), uncertainty +5.62 ps (the allowance, less reconvergence),
register to driver -0.91 ps, driver cell +1.35 ps, wire +0.05 ps. The
SRAM nets hold: 1.84 fF of wire estimated against 1.59 fF extracted, the
guides' length within 1.2% of the routed wire (13,013 against 13,168 um),
Elmore delay to the pin -0.13 ps on average. The worst 15 pins are all
wd_in pins of banks 0 and 1 behind a BUFx2, where the capture clock comes
37 to 40 ps earlier routed and the launch 30 to 36 ps; their nets' own
resistance, capacitance and Elmore delay are unchanged.

At 1 GHz the SRAM inputs read as follows (mode func, SS, worst slack):

.. table:: SRAM inputs at 1 GHz, run c9

   ============================== =========== ============= =============
   Reading                        Worst       Under 30 ps   Under 50 ps
   ============================== =========== ============= =============
   global route (with allowance)  +1.33 ps    7             29
   routed, before the ECO         +0.29 ps    2             10
   ============================== =========== ============= =============

The worst is addr_in[4] of the bank 0, slice 0 SRAM in both. At 900 MHz
none of the 1,328 is under 111 ps on the routed database (run c7 at
global route: 404 under 50 ps).

6. Hold-repair cells
====================

checks/hold_census.tcl on the signed database: 2,464 cells, 179.8 um2,
5.2% of 47,224 instances (release 1.1, run b0: 3,669, 373.8 um2).

.. table:: Hold-repair cells by class and pass, run c9

   =============== ======== ========= ======= ============ =======
   Class           cts_func cts_shift groute  groute_shift total
   =============== ======== ========= ======= ============ =======
   SRAM pins       966      0         19      122          1,107
   input ports     195      83        754     1            1,033
   scan links      83       1         58      0            142
   across branches 125      15        40      2            182
   all             1,369    99        871     125          2,464
   =============== ======== ========= ======= ============ =======

By cell: 1,779 BUFx2 (L) and 10 (R, swapped by the ECO), 320 HB1xp67 (and
2 R), 108 HB2xp67, 157 HB3xp67, 88 HB4xp67. The scan links split into 29
across branches and 113 within one. The input ports keep 1,033 cells,
754 of them from global route, since hold cells for input ports sit
behind the input buffer (README, weaknesses).

7. Clock
========

checks/clock_report.tcl, with the SDC's BUFx4 driver on the clock pins:

.. table:: Clock arrival at the registers, run c9

   ======== ======= =========== ========== ========== ========== ========== ==================
   Clock    Corner  Registers   Earliest   Mean       Latest     Skew       SRAM clock pins
   ======== ======= =========== ========== ========== ========== ========== ==================
   clk      SS      7,971       398.9 ps   428.4 ps   481.5 ps   82.6 ps    394.9 to 421.1 ps
   clk      FF      7,971       243.3 ps   260.0 ps   297.9 ps   54.6 ps    231.5 to 255.0 ps
   rp_clk   SS      57          424.3 ps   428.1 ps   431.5 ps   7.1 ps     -
   rp_clk   FF      57          245.4 ps   248.4 ps   250.8 ps   5.5 ps     -
   ======== ======= =========== ========== ========== ========== ========== ==================

8. More draws of the DRC deck (run d1)
======================================

Sign-off's DRC deck runs on 82 of the die's 408 windows, drawn at random,
in every run. On run c9's build, ``signoff run signoff/dawn_grf.toml
--only drc --seed N -j 3`` drew other windows, each draw in a run of its
own with its own --out:

.. table:: DRC draws on run c9's build

   ======= ==================== ========= ==========================================
   Seed    Verdict              Time      Markers in the rules stock blocks break
   ======= ==================== ========= ==========================================
   2       passed, 0 violations 1,102 s   52,135 in 16 rules, not judged
   3       passed, 0 violations 1,007 s   52,479 in 14 rules, not judged
   4       passed, 0 violations 966 s     50,458 in 18 rules, not judged
   5       passed, 0 violations 973 s     53,763 in 15 rules, not judged
   ======= ==================== ========= ==========================================

Each draw holds 82 windows; how far the draws overlap one another and the
default draw was not counted, so the share of the die that the deck has
now seen is not given here.
