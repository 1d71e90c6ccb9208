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

It started at 21:57 in the session's first hour, once run c9's views and
record were committed. Status: running when this record was written; its
outcome is not recorded yet.

2. Release 1.1 and release 1.2 side by side
===========================================

Release 1.1 is run b0's sign-off (commit 4f3fa8d, the flow and views of
release 1.1), whose every figure run c7, release 1.1's clean build,
repeated (runs/h1_hold_repair_at_causes.rst, section 6, and
runs/c7_release_1_1_clean.rst); that build folder is not on this machine
any more, so its column is copied from those records. Release 1.2 is run
c9's build at both levels (runs/c9_both_grades.rst), read from its
sign-off reports (build/signoff/LEVEL/report.json and the timing reports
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
