.. ----------------------------------------------------------------------------
.. c10_release_1_2_clean.rst  Release 1.2's clean make signoff, run c10
.. ----------------------------------------------------------------------------

====================================================================
Run c10: release 1.2's clean make signoff, and the releases compared
====================================================================

1. Run
======

Commit 567f997 (the flow of 62028f8 with the views of both grades and the
record of both levels from run c9) was cloned into a new folder, its build
folder made a link to an empty folder, and built with one command::

   make signoff THREADS=12 JOBS=12

It started at 21:57, 2 h 40 min into the session, as soon as run c9's
views and record were committed. Beside it ran the judge of run c9's
global route (six one-thread sessions, a few minutes from 22:00) and run
d1's DRC draws on run c9's build (three threads, 22:10 to 23:55).

.. table:: Stage times of run c10 (from the stage logs)

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   clock tree             455 s        and the shift-mode hold pass, 112 s
   global route           702 s        and the shift-mode hold pass, 97 s
   detailed route         3,903 s      0 violations
   final                  29 s         fill, database, extraction
   buffer ECO             55 s         nothing to buffer
   ECO                    140 s        func pass 75 s, shift pass 65 s
   to the sign-off step   1 h 51 min   views of both grades included
   ====================== ============ ==========================================

Every result equals run c9's: the synthesized netlist, the global-route
guide, the final DEF, the signed database (build/eco/dawn_grf.odb) and
every view byte for byte; the final SPEF but for its date line; the GDS
in every shape (KLayout's LayoutDiff: equal, 140 cells each), its bytes
differing in the GDS records' dates.

1.1 The sign-off step, and a fault of the make rule
---------------------------------------------------

The rule ``make signoff`` starts both levels' sign-off runs in the
background and was meant to wait for them. It did not: under /bin/sh
(dash), ``$(jobs -p)`` runs in a subshell of its own and lists no job, so
the rule printed the two logs while they were still empty, ran ``make
checks`` (every own check passed) and exited 0 at 23:51:58, after
1 h 54 min, with both sign-off runs still going. Commit b66a1b9 mends the
rule (each run's process number is kept and waited for); on a two-rule
make file the old rule returns 0 at once and the new one waits and fails
when one of its two jobs fails.

A watcher that was to start the release bars once the make had ended
started them at 23:52, so four sign-off runs shared the 47 GB machine,
and the kernel's out-of-memory killer stopped the routing check's
OpenROAD in both of the make's runs. Those two runs had then passed every
check they had finished, rebuilt and slack among them, and showed the
routing check as ERROR (openroad exited with -9):

::

   dawn_grf:    PASS lock rebuilt placement size structure design grid crossings lvs
                electrical parasitics corners slack equiv rtl; ERROR routing
   dawn_grf_1g: PASS lock rebuilt placement size structure design grid crossings lvs
                equiv parasitics electrical corners slack macros; ERROR routing

All four runs were stopped at 00:00, and nothing else ran beside the
release runs of section 1.2. So the make of run c10 built every stage from
a fresh clone of 567f997 in an empty build folder and passed every own
check, but its own sign-off runs did not reach a verdict.

1.2 Release bars
----------------

``signoff run signoff/LEVEL.toml --release -j 7 --out
build/signoff-release-LEVEL`` on run c10's build (run r6), the two levels
side by side in two copies of the run's folder, from 00:00 to 00:22::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        42 of 42 items passed, 239 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        42 of 42 items passed, 165 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dawn_grf_1g: 30 passed; not applicable: frozen, antenna, levels, faults

(four of the 31 lines of each shown). Both reports say release true,
nothing not run and nothing open; routing passed in both. Setup +112.24 ps
at 900 MHz and +1.24 ps at 1 GHz, hold +5.65 ps, power 87.05 and
96.05 mW: run c9's figures, which the record check compared and passed.
So release 1.2's own build meets the release bars at both levels with
nothing open, and its views equal those committed.

1.3 make signoff with the mended rule (run c10b)
------------------------------------------------

Run c10's folder was then moved to aa9f22b (b66a1b9's rule, and
documents; no stage's sources changed), and ``make signoff THREADS=12
JOBS=12`` run in it, from 00:47 to 01:11 with nothing beside it. Every
stage's content stamp was unchanged, so no stage was remade; the rule ran
both levels side by side, waited for both, printed::

   == dawn_grf
   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults
   == dawn_grf_1g
   SIGNOFF PASS dawn_grf_1g: 30 passed; not applicable: frozen, antenna, levels, faults

ran ``make checks`` (every own check passed, as in run c9) and exited 0.
This is ``make signoff`` on release 1.2's clean build, not from a fresh
clone: a clean ``make signoff`` of a commit with the mended rule has not
run.

2. Release 1.1 and release 1.2 side by side
===========================================

Release 1.1 is run b0's sign-off (commit 4f3fa8d, the flow and views of
release 1.1), whose every figure run c7, release 1.1's clean build,
repeated (runs/h1_hold_repair_at_causes.rst, section 6, and
runs/c7_release_1_1_clean.rst); that build folder is not on this machine
any more, so its column is copied from those records. Release 1.2 is run
c9's build at both levels (runs/c9_both_grades.rst), whose every result
run c10 repeated (section 1), read from its sign-off reports (build/signoff/LEVEL/report.json and the timing reports
under it) by flow/release_compare.py and by the commands that section 5
of the run c9 record names.

.. table:: Figures of the releases

   ================================= ============== ============== ==============
   Figure                            1.1, 900 MHz   1.2, 900 MHz   1.2, 1 GHz
   ================================= ============== ============== ==============
   clk period, ns                    1.111          1.111          1.000
   bench operands per cycle          0.832          0.847          0.847
   bench peak operands per cycle     1.000          1.000          1.000
   bench operand latency, cycles     4              4              4
   placed cells                      47,378         47,204         47,204
   standard-cell area, um2           7,485.3        7,436.2        7,436.2
   SLVT share of the cells           0.3% (135)     0.3% (122)     0.3% (122)
   utilization, %                    50.09          49.96          49.96
   leakage, mW (TT)                  2.652          2.654          2.654
   combinational, mW (TT)            5.494          5.528          6.048
   sequential, mW (TT)               3.306          3.432          3.769
   clock network, mW (TT)            3.716          3.894          4.297
   SRAM macros, mW (TT)              74.770         74.195         81.932
   power on the workload, mW (TT)    87.286         87.048         96.045
   wire length, um                   579,985        571,809        571,809
   vias                              658,530        660,370        660,370
   sign-off DRC violations           0              0              0
   static IR drop, % of VDD          0.737          0.730          0.806
   worst setup, ps                   +1.08          +112.24        +1.24
   worst hold, ps                    +5.02          +5.65          +5.65
   detailed route, s                 5,948 (c7)     4,482 (c9)     the same layout
   ================================= ============== ============== ==============

The two grades of release 1.2 share the layout, so area, wire, SLVT and
leakage are one figure; power differs by the clock (1.111 against
1.000 ns on the same workload, 10,665 against 9,740 ns long) and by the
SRAM powers that the limits scale with the clock (3.0 and 0.5 mW against
3.34 and 0.56 mW). Run c7's detailed route shared the machine, run c9's
did not.

.. table:: Worst slack of each mode and corner (ps) and its path

   ====== ====== ======= ============ ============ ============ ===============================================================
   Mode   Corner Check   1.1 (b0)     1.2, 900 MHz 1.2, 1 GHz   Path of release 1.2 (both grades)
   ====== ====== ======= ============ ============ ============ ===============================================================
   func   SS     setup   +1.08        +112.24      +1.24        u_op_front.wb_entry_valid[2] to g_slice[0].u_slice.write_entry[1]
   func   SS     hold    +24.19       +16.35       +16.35       op_slot[2] to u_op_front.g_entry[0].slot_q[2]
   func   TT     setup   +162.49      +233.50      +122.50      disp_regs[6] to u_alloc.dispatch_regs_bad
   func   TT     hold    +13.72       +16.62       +16.62       capture_q[27] to capture_q[31], collector 2 of slice 0
   func   FF     setup   +227.11      +283.00      +172.00      disp_regs[6] to u_alloc.dispatch_regs_bad
   func   FF     hold    +5.02        +7.38        +7.38        u_bank_arb.wb_slices[15] to the bank 3, slice 3 SRAM
   shift  SS     setup   +3,967.66    +3,772.93    +3,772.93    scan_en to u_alloc.dispatch_slot[1]
   shift  SS     hold    +6.81        +5.81        +5.81        regs_read_data[17] to rp_rdata[17]
   shift  TT     setup   +4,279.44    +4,138.82    +4,138.82    scan_en to u_alloc.dispatch_slot[1]
   shift  TT     hold    +8.10        +8.27        +8.27        regs_read_data[25] to rp_rdata[25]
   shift  FF     setup   +4,437.89    +4,330.99    +4,330.99    scan_en to u_alloc.dispatch_slot[1]
   shift  FF     hold    +5.02        +5.65        +5.65        rp_request_addr[7] to u_regs.access_addr[7]
   ====== ====== ======= ============ ============ ============ ===============================================================

Release 1.1's paths are in runs/h1_hold_repair_at_causes.rst, section 6:
its worst setup was at an SRAM data pin (wd_in[56], bank 1, slice 3) and
its worst hold a scan link in slice 0. In release 1.2 at 900 MHz no SRAM
input is under 111 ps of setup slack.

.. table:: Hold-repair cells of the signed databases, by class and pass

   =============== ======= ======= ======= ======= ======== ========= ======= ============ =======
   Class           1.1     1.1     1.1     1.1     1.2      1.2       1.2     1.2          1.2
                   CTS     shift   groute  total   cts_func cts_shift groute  groute_shift total
   =============== ======= ======= ======= ======= ======== ========= ======= ============ =======
   SRAM pins       2,531   3       320     2,854   966      0         19      122          1,107
   input ports     169     12      191     372     195      83        754     1            1,033
   scan links      251     1       52      304     83       1         58      0            142
   across branches 121     12      6       139     125      15        40      2            182
   all             3,072   28      569     3,669   1,369    99        871     125          2,464
   =============== ======= ======= ======= ======= ======== ========= ======= ============ =======

Release 1.1's census has three passes (the clock tree, its shift pass
and the global route); release 1.2 repairs at the clock tree and again at
global route, each in mode func and then in a shift pass. Release 1.1: 3,648 HB4xp67 and 21 BUFx2, 373.8
um2; release 1.2: 1,789 BUFx2, 322 HB1xp67, 108 HB2xp67, 157 HB3xp67 and
88 HB4xp67, 179.8 um2.

.. table:: SRAM inputs, routed minus global-route estimate of setup slack, SS (ps)

   ================================== ======== ======== ========
   Reading                            Mean     Stdev    Min
   ================================== ======== ======== ========
   release 1.1 (run c7, 900 MHz)      -7.03    14.39    -51.61
   release 1.2 (run c9, 1 GHz)        +4.61    12.17    -29.48
   ================================== ======== ======== ========

Release 1.2's reading includes the 7 ps SRAM clock allowance of the
global route; without it the mean is -2.39 ps (run c9 record, section 5).
