.. ----------------------------------------------------------------------------
.. c4_clean_make_signoff.rst  Clean make signoff of commit 4148313, run c4
.. ----------------------------------------------------------------------------

==================================================
Run c4: make signoff from a fresh clone, with g1
==================================================

1. Run
======

Commit 4148313 carries the slew repair after setup repair at global route
(run g1, commit b9d07c1), the buffer ECO's threshold from make's command
line and its slack report (commit e1b5baf), and router threads that follow
make's THREADS (commit 4148313; before it the detailed route was held at
eight). It was cloned into a new folder whose build folder was an empty
link, and built there with one command, twelve threads::

   make signoff THREADS=12 JOBS=12

The buffer ECO's route trials of runs e3 and e4 (on a copy of the c2 build,
three to six threads) shared the machine during its placement, clock tree
and detailed route, and one was stopped by hand at its start. The stage
times are listed below.

.. table:: Stage times of run c4

   ====================== ============ ==========================================
   Stage                  Time         Note
   ====================== ============ ==========================================
   kit, synthesis         71 s
   floorplan, power grid  17 s
   placement with scan    864 s
   clock tree             1,116 s      and the shift-mode hold pass, 218 s
   global route           1,232 s      and the shift-mode report
   detailed route         12,192 s     27.1 GB at most, 0 violations
   final                  43 s         fill, database, extraction
   buffer ECO             96 s         0 nets over 320 ps, nothing to buffer
   ECO                    292 s        func pass 148 s, shift pass 144 s
   views                  510 s        GDS, LEF, netlists, SPEF, Liberty, SDC
   ====================== ============ ==========================================

2. Against run c3
=================

The databases up to the clock tree came out byte for byte those of run c3
(eight threads): synthesis netlist, floorplan, placement and clock tree.
Global route then differs by the change of run g1, and its summary repeats
run g1's: the second slew repair found 4 slew violations and inserted 2
buffers in 4 nets, after setup repair had removed 9 buffers, and hold
repair inserted 440 hold buffers, as before.

The detailed route took seven passes (24,301 violations after the first,
4,628, 3,787, 89, 10, 10, and 0 after the seventh), against six on run c3.
The buffer ECO found no net over 320 ps at SS or FF, and the swap ECO
swapped no load for slew (run c3: 35 of net5363's 78 loads), 126 cells
in func mode in all (run c3: 191), and left setup and hold met in both modes at SS and FF after its
swaps.

3. Sign-off of the clean build
==============================

The sign-off step of ``make signoff`` ran the whole configuration with
twelve jobs and ended::

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  rebuilt      1 of 6 items passed, 3 s
   PASS  electrical   13 of 13 items passed, 281 s
   PASS  drc          3 of 3 items passed, 1439 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dawn_grf (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Every check of the block passed but rebuilt, which compares the views
committed under views/ with the ones just built. The committed views were
those of the c2 and c3 database, built before the change of run g1; the
new database gives 416 to 443 Liberty entries that differ by more than 1%
(for example opnd_ready's setup constraint at SS, 119.78 against
121.52 ps) and SDC files whose reference pins differ. The LEF was equal.
The make rule stopped on the failed sign-off, so ``make checks`` did not
run after it.

The figures of this sign-off, which the record check found within 2% of
runs/signoff.csv, are listed below against run c3. The worst paths are the
same as run c3's.

.. table:: Sign-off figures of run c4 against run c3

   ============================== ======================================== ============
   Figure                         c4                                        c3
   ============================== ======================================== ============
   setup, func, SS                +0.40 ps, wb_entry_valid[2] to bank 1     +0.78 ps
                                  slice 3 macro wd_in[6]
   hold, func, FF                 +3.39 ps, op_slot[0] to slot_q[0] of      +4.04 ps
                                  operand-front entry 2
   hold, func, SS and TT          +14.5 ps, +9.5 ps                         +8.6, +7.8
   port skew of clk, func, SS     48.2 ps (at most 55.6)                    49.8 ps
   clock pin slew, TT             39.0 ps (at most 60)                      38.6 ps
   power on the workload          87.62 mW                                  87.62 mW
   IR drop, VDD                   0.74%                                     0.74%
   placed cells                   51,628                                    51,626
   wire length                    584,234 um                                584,205 um
   router violations, DRC         0, drc passes (deck on 82 of 408 windows) 0, passes
   ============================== ======================================== ============

4. Views and the sign-off again
===============================

The views of this build were copied under views/ and committed (commit
c793e7f), and ``make signoff THREADS=12 JOBS=12`` was run again in the
same folder at that commit. The buffer ECO's script had changed since
4148313 (commit f595ae1, the windowed route, not entered at the default
threshold), so make redid the buffer ECO, the ECO and the views from the
clean build's final database, and then the sign-off and ``make checks``.

The second command took 3,710 s and exited 0::

   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  drc          3 of 3 items passed, 2045 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dawn_grf: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of its report.json equals the first sign-off's but the RTL
simulation time (7.32 s against 7.03 s), so the redone buffer ECO, ECO
and views gave the same block. ``make checks`` then passed every own
check::

   PASS instance_count: 58790 cells and 20 macros, 1.22 of the planned 48000
   PASS vt_share: 79 SLVT of 51628 cells, 0.2%
   PASS clock_report: both clocks measured at SS and FF on build/eco/dawn_grf.odb
   PASS no_withdrawn_shape: 106 views hold no fakeram7_256x256
   PASS scan_shift: 8 chains shift their pattern through
   PASS four_state: 6600 checks, no unknown control output
   PASS macro_clock_gate: 800 cycles, 8 macro clocks, 360 reset, 591 busy and 5385 idle macro cycles

5. Not run
==========

The sign-off at c793e7f ran in run c4's build folder, not from an empty
one: the stages up to the final database were those of the clean build of
4148313, which differs from c793e7f in views/, documents, tests and the
buffer ECO's windowed route (not entered at the default threshold). The
release bars (``--release``) were not run on this build, and the DRC deck
again covered 82 of 408 windows.
