.. ----------------------------------------------------------------------------
.. c1_clean_make_signoff.rst  Clean make signoff of commit 3191c2e
.. ----------------------------------------------------------------------------

==================================================
Run c1: make signoff from a clean checkout
==================================================

1. Run
======

Commit 3191c2e was cloned into an empty folder, with no build folder, and
built there with one command::

   make signoff THREADS=8

The stage scripts of 3191c2e are those of commit a326625, which made the
signed database of runs t3 and s4 stage by stage. A second place-and-route
run shared the machine from the detailed route on, so the times below are
longer than on an idle machine.

.. table:: Stage times of run c1

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   kit, synthesis         45 s
   floorplan, power grid  12 s
   placement with scan    560 s
   clock tree             569 s        and the shift-mode hold pass, 113 s
   global route           576 s        and the shift-mode report
   detailed route         8,436 s      26.9 GB at most, 0 violations
   final                  38 s         fill, database, extraction
   ECO                    337 s        func pass 188 s, shift pass 149 s
   views                  about 360 s  GDS, LEF, netlists, SPEF, Liberty, SDC
   sign-off               1,645 s      -j 8
   ====================== ============ ==========================================

From the first command to the last line took 3 h 36 min.

2. Results
==========

The detailed route's database is byte for byte the one of run t3, and
sign-off's rebuilt check found the LEF, Liberty and SDC equal to those
committed under views/. Its last line::

   SIGNOFF OPEN dawn_grf (not signed off): 28 passed; open: electrical;
   not applicable: lock, frozen, antenna, levels, faults

The electrical item is the one of run s4 and stands in signoff/pending::

   fail slew/func/SS: 6 pins over; worst place4801/A 0.3366 ns (at most 0.32),
   place4805/A 0.3365 ns (at most 0.32)

The record check passed 18 of 18 figures against runs/signoff.csv (run
s4), so every figure of the s4 record holds for this build. The lock
check had nothing to compare, because the clone's parent folder holds no
copy of the locked limits. The locked file itself is part of the commit
and is read by the configuration.

3. Own checks
=============

make signoff ran make checks after the sign-off, and it stopped at
no_withdrawn_shape::

   FAIL no_withdrawn_shape: build/final/dawn_grf.gds does not exist

The final stage's GDS is made only by make final, and nothing in the
chain to make signoff asked for it, so scan_shift and four_state did not
run. Commit edc6fea makes the checks rule build that GDS and run every
check before it fails. In the same folder and at the same commit,
make final and make checks then passed every check:

.. table:: Own checks of run c1

   ==================== =====================================================
   Check                Result
   ==================== =====================================================
   floorplan_check      outline 1.401, starting 46.0%, placed 50.5%, pins,
                        lane order, macros, 8 scan chains, layers: all PASS
   instance_count       58,509 cells and 20 macros, 1.22 of 48,000
   vt_share             86 SLVT of 51,347 cells, 0.2%
   clock_report         both clocks at SS and FF
   no_withdrawn_shape   104 views hold no fakeram7_256x256
   scan_shift           8 chains shift their pattern through
   four_state           6,600 checks, no unknown control output
   ==================== =====================================================

The check macro_clock_gate did not exist at 3191c2e and did not run here.
