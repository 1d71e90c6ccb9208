.. ----------------------------------------------------------------------------
.. c11_release_1_2_make_signoff.rst  Release 1.2 from one make signoff, run c11
.. ----------------------------------------------------------------------------

=====================================================================
Run c11: release 1.2 from one clean make signoff
=====================================================================

1. Run
======

Commit 0367712 carries release 1.2's flow, views and record (567f997)
and the mended rule ``make signoff`` (b66a1b9), which waits for both
levels' sign-off runs by their process numbers. It was cloned into a new
folder, its build folder made a link to an empty folder, and built with one
command at the start of the session::

   /usr/bin/time -v make signoff THREADS=12 JOBS=12

Nothing else ran beside it that needed more than two threads or a few
hundred megabytes: a structural check of the RTL (one thread, two minutes)
and Verilator builds of the testbench (two threads) before the sign-off
step, and during it only simulations of a testbench already built.

.. table:: Stage times of run c11 (from the times of the stage logs)

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   kit, synthesis,        9 min        start 01:27:34
   floorplan, placement
   clock tree             462 s        and the shift-mode hold pass, 107 s
   global route           613 s        and the shift-mode hold pass, 117 s
   detailed route         3,981 s      the router's own time 3,880 s, 0 violations
   final, ECOs            3 min 44 s   buffer ECO nothing to buffer
   views of both grades   7 min        Liberty one corner a session
   to the sign-off step   1 h 48 min   03:15:39
   sign-off of both       25 min       side by side, six jobs each
   levels
   own checks             4 min 18 s   final GDS included
   whole make             2 h 17 min   exit 0, peak memory 26.8 GB
   ====================== ============ ==========================================

The results equal runs c9 and c10: the synthesized netlist, the signed
database (build/eco/dawn_grf.odb) and every view byte for byte, and the
views equal the committed ones (views/), which sign-off's rebuilt check
also found.

2. Verdicts
===========

The make printed both levels' logs after both runs had ended, ran ``make
checks`` and exited 0::

   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dawn_grf_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS instance_count: 54366 cells and 20 macros, 1.13 of the planned 48000
   PASS vt_share: 122 SLVT of 47204 cells, 0.3%
   PASS hold_census: 2464 hold cells classified
   PASS scan_shift: 8 chains shift their pattern through
   PASS four_state: 6600 checks, no unknown control output
   PASS macro_clock_gate: 800 cycles, 8 macro clocks, 360 reset, 587 busy and 5389 idle macro cycles

Every own check of ``make checks`` passed (floorplan, instance count, SLVT
share, clock report, hold census, withdrawn shape, scan shift, four-state
reset and macro clock gating). The figures equal run c9's, as the record
check of both levels found.

.. table:: Sign-off figures of run c11

   ================================ ================ ================
   Figure                           dawn_grf         dawn_grf_1g
   ================================ ================ ================
   setup, func, SS (ps)             +112.24          +1.24
   hold, worst mode and corner (ps) +5.65            +5.65
   power on the workload, TT (mW)   87.05            96.05
   static IR drop, VDD              0.73%            0.81%
   workload, op/cycle               0.847            0.847
   mutants, all and control         30/30, 19/20     30/30, 19/20
   ================================ ================ ================

In both runs the mutant draw counts 30 of 30 with the project's hazard
bench and 29 of 30 with the locked bench alone, which binds at a release:
mutant 27 (grf_wb.sv:271, the bank 3 write of a pool entry) is caught only
by the hazard bench's drain_one_bank test. Control mutant 105 survives as
before.

3. Release bars
===============

Run r7 is ``signoff run signoff/LEVEL.toml --release -j 6 --out
build/signoff-release-LEVEL`` on run c11's build, the two levels side by
side in two copies of the run's folder, from 03:47 to 04:14, with nothing
else on the machine::

   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS dawn_grf_1g: 30 passed; not applicable: frozen, antenna, levels, faults

Both exited 0, with lock, rebuilt and record among the checks that passed
and nothing on the pending list. At a release the mutant draw counts the
locked bench alone, so mutant 27 is listed as a survivor there (29 of 30,
against 85%) beside control mutant 105 (19 of 20, against 70%).

So one ``make signoff`` from a fresh clone in an empty build folder,
started at the beginning of the session, gave SIGNOFF PASS at dawn_grf and
at dawn_grf_1g on the one database with every own check passing, and the
release bars passed on that build at both levels.

4. Not checked
==============

* The GDS was not compared with run c9's shape for shape in this run. The
  signed database and views were compared byte for byte.
* The sustained operand rate with lanes that hold is below 0.8 on release
  1.2 (run m2). The locked bench does not measure it, so neither level's
  sign-off shows it.
