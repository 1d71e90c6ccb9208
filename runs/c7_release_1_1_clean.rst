.. ----------------------------------------------------------------------------
.. c7_release_1_1_clean.rst  Release 1.1's clean make signoff, run c7
.. ----------------------------------------------------------------------------

====================================================
Run c7: release 1.1's clean make signoff
====================================================

1. Run
======

Commit c516df7 (release 1.1: the flow, views and record of 4f3fa8d, with
documents after it) was cloned into a new folder, its build folder made a
link to an empty folder, and built with one command, started first in the
session::

   make signoff THREADS=12 JOBS=12

It exited 0 after 9,012 s (2 h 30 min; 27.7 GB at most, in the detailed
route). Runs x2 and x2b (runs/x2_scan_order_by_clock_group.rst) and the
first stages of run b2 shared the machine with three threads each, one
after the other, from the placement to the end of the detailed route.

.. table:: Stage times of run c7 (from the stage logs)

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   clock tree             450 s        and the shift-mode hold pass, 53 s
   global route           440 s        and the shift-mode report
   detailed route         5,948 s      27.1 GB at most, 0 violations
   final                  35 s         fill, database, extraction
   buffer ECO             70 s         no net over 320 ps, nothing to buffer
   ECO                    169 s        func pass 86 s, shift pass 83 s
   whole command          9,012 s      synthesis to make checks
   ====================== ============ ==========================================

The global routing guide is byte for byte run b0's, and the views that
``make views`` wrote (LEF, Liberty at SS, TT and FF, SDC of func and
shift) equal those committed at 87122fb, so the rebuilt check passed on
the committed views.

2. Sign-off
===========

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        42 of 42 items passed, 171 s
   PASS  drc          3 of 3 items passed, 780 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults

(five of the 30 lines shown), and ``make checks`` passed every own check:
floorplan check, instance count (54,540 cells and 20 macros, 1.14 of the
planned 48,000), 135 SLVT of 47,378 cells (0.3%), clock report, hold-cell
census (3,669 cells classified), no withdrawn shape in 106 views, scan
shift (8 chains of 984 and 983 flops), four-state (6,600 checks) and macro
clock gating (800 cycles).

flow/release_compare.py set run b0's sign-off report and run c7's side by
side: every figure equals, to the last digit printed. Setup +1.08 ps at
SS (u_wb.g_first[3].g_second[5].g_pair.first_older to the bank 1, slice 3
SRAM), hold +5.02 ps at FF (a scan link from collector 1 into collector
3 of slice 0), 87.286 mW on the workload at TT (leakage 2.652 mW),
standard-cell area 7,485.3 um2, wire length 579,985 um, 658,530 vias,
0 DRC violations, IR drop 0.737%. The DRC deck ran on 82 of the die's
408 windows, as in every run.

3. Release bars
===============

``signoff run signoff/dawn_grf.toml --release --out build/signoff-release
-j 3`` on run c7's build (run r5), with run b2's detailed route sharing
the machine, ended after 2,611 s::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults

with no open or pending item in its report,
so release 1.1's own build meets the release bars with nothing open.
