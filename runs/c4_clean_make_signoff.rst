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
