.. ----------------------------------------------------------------------------
.. c6_release_1_0_rebuild.rst  Release 1.0 built again from a fresh clone, run c6
.. ----------------------------------------------------------------------------

====================================================
Run c6: release 1.0 (3253489) built again, clean
====================================================

1. Run
======

The machine's build cache was empty at the start of the session, so the
release 1.0 commit 3253489 was cloned into a new folder, its build folder
made an empty link, and built with the command of run c5, started first in
the session::

   make signoff THREADS=12 JOBS=12

It exited 0 after 9,244 s (2 h 34 min; 27.4 GB at most, in the detailed
route). Run x1 (runs/h1_hold_repair_at_causes.rst) shared the machine from
the placement on, and the clean build of run b0 from the global route on,
so the stages took longer than run c5's, alone, and are not a measure of
the flow's speed.

.. table:: Stage times of run c6 (from the make log)

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   clock tree             552 s        and the shift-mode hold pass, 115 s
   global route           497 s        and the shift-mode report
   detailed route         5,342 s      27.4 GB at most, 0 violations
   final                  30 s         fill, database, extraction
   buffer ECO             80 s         no net over 320 ps, nothing to buffer
   ECO                    190 s        func pass 97 s, shift pass 93 s
   whole command          9,244 s      synthesis to make checks
   ====================== ============ ==========================================

2. Sign-off
===========

::

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  slack        42 of 42 items passed, 266 s
   PASS  drc          3 of 3 items passed, 1328 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults

and ``make checks`` passed every own check (floorplan check, instance
count 58,790 cells and 20 macros, 79 SLVT of 51,628 cells, clock report,
no withdrawn shape, scan shift, four-state, macro clock gating). The
figures equal run c5's to the last digit that the report prints: setup
+0.403 ps at SS (wb_entry_valid[2] to the wd_in pin of the bank 1, slice 3
SRAM), hold +3.389 ps at FF (op_slot[0] to u_op_front.g_entry[2].slot_q[0]),
87.623 mW, wire length 584,234 um, cell area 7,689.0 um2, die 39,358 um2,
IR drop 0.737%. The DRC deck ran on 82 of the die's 408 windows, as in
every run.

Every stage's database therefore stands for run c5's, and run c6's
databases serve as release 1.0's in this session: the hold-cell census
and the flow-against-sign-off readings of run h1, and the buffer ECO of
run e6.

3. Release bars
===============

``signoff run signoff/dawn_grf.toml --release --out build/signoff-release
-j 3`` on run c6's build (run r3), with other runs sharing the machine,
ended after 2,738 s::

   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults

so the release bars pass on release 1.0's database, which run c5's
record had left open.
