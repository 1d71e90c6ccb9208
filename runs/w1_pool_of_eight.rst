.. ----------------------------------------------------------------------------
.. w1_pool_of_eight.rst  Write-back pool of eight entries, run w1
.. ----------------------------------------------------------------------------

=====================================================================
Run w1: a write-back pool of eight entries
=====================================================================

1. Cause
========

Run m2 found that release 1.2 does not sustain the specification's 0.8
operations a cycle with four collectors once the lanes hold operands while
their write-backs are overdue (design review row G6). The registered
request per bank (row G2) adds a cycle to the life of every pool entry, so
six entries turn over at most 1.10 write-backs a cycle. The project test
tests/sustained.sh reads 0.759, 0.761, 0.755, 0.765 and 0.765 on release
1.2 (seeds 1 to 5), and every seed fails on its throughput check alone.

2. Change
=========

The pool grows from six to eight entries (WB_ENTRIES in dawn_grf, ENTRIES
in grf_wb and the defaults of grf_op_front and grf_slice). Every index
width, the level and wb_ready logic and the lookup compare were already
written in terms of the parameter. The oldest entry now takes first
priority while the pool held five or more entries in the cycle before
(FIRST_LEVEL 5, against 4 of 6). The cycle model follows with the same
two values, and the hazard bench's POOL_ENTRIES is 8. The commits were on
branch pool8 (5631d95, 5c626a6 and f82f5dc, on top of ff5e1cf), which did
not land in this repository. Only this record of them remains, so the
change has to be made again from section 2 before it can be built.

The first-priority level was chosen in copies of the cycle model, four
collectors, seeds 1 to 5 and 20,000 cycles. The backlog is the most
write-backs waiting in any run.

.. table:: Pool size and first-priority level in the cycle model, run w1

   ================== =================== ==========================
   Entries : level    Lanes that hold     Lanes ready (backlog)
   ================== =================== ==========================
   6 : 4 (release)    0.762               0.855 (1,742)
   7 : 4              0.816               0.844 (43)
   8 : 3              0.831               0.839 (14)
   8 : 4              0.837               0.846 (16)
   8 : 5              0.843               0.857 (19)
   8 : 6              0.842               0.872 (73)
   8 : 7              0.825               0.900 (1,231)
   ================== =================== ==========================

Level 5 gives the best rate with lanes that hold and keeps the backlog
bounded (22 to 30 over a million cycles with lanes that never hold, against
109 to 161 at level 6).

3. Function
===========

The figures below were taken on branch pool8 with the testbench built as
in run m1, section 5, and with ``signoff run signoff/dawn_grf.toml --only
lock,design,bench,coverage,mutants`` in the run's folder.

.. table:: Function of the pool of eight against release 1.2, run w1

   ========================================== ======================= =======================
   Figure                                     Release 1.2 (run m2)    Pool of eight (run w1)
   ========================================== ======================= =======================
   tests/sustained.sh, seeds 1 to 5           0.755 to 0.765, fails   0.834 to 0.846, passes
   the same, seeds 6 to 10                    -                       0.836 to 0.854, passes
   locked bench, workload, seeds 1 to 10      0.847 to 0.864          0.850 to 0.862
   locked bench, peak and latency             1.000, 4 cycles         1.000, 4 cycles
   locked bench, all 11 runs                  pass                    pass
   cycle model, lanes that hold               0.762                   0.843
   replay of the workload stream              edge for edge           edge for edge (seeds 1-3)
   hazard bench and its 9 planted faults      pass, all caught        pass, all caught
   coverage, lines and branches               624/624, 200/200        624/624, 200/200
   mutants, all (locked bench alone)          30/30 (29/30)           29/30 (28/30)
   mutants, control                           19/20                   19/20
   ========================================== ======================= =======================

The draw of mutants depends on the netlist, so the two columns are
different draws. On the pool of eight, mutant 26 survived every bench:
``'full & oldest[entry]'`` stuck at 1 in u_wb.urgent, which gives first
priority to every entry at all times. A new last phase of the hazard
bench's drain_one_bank test (branch pool8, b29db8d) sends twelve reads of
different rows of bank 1 on consecutive edges beside four full
write-backs to that bank. With four entries held, no lost count near 16
and no read waiting on them, none of the write-backs has first priority,
so every read wins its bank cycle and the twelve results leave within 12
edges (bound 13). The unchanged RTL gives 12 edges and the mutant 16::

   BENCH FAIL edge 884: 12 reads of bank 1 took 16 edges to deliver beside 4 write-backs without first priority, above 13

The fault is planted in tests/hazard_mutants.sh as
first_priority_for_every_entry, and all ten planted faults are caught.
The sign-off draw has not been run again with the new phase. On release
1.2 the phase does not apply, since four held entries reach its level. The hazard bench's drain of a
full pool of partial write-backs takes 16 edges to release (limit 19),
and the pool is full after 10 write-backs, against 12 of 15 and 6.

4. Size and timing
==================

The flow of release 1.2 built branch pool8 (f82f5dc) from a fresh clone in
an empty build folder through global route, and flow/judge.sh judged it at
1 GHz, one mode and corner a session (``make judge-groute THREADS=12``,
45 min). Release 1.2's figures are run c11's build of the same flow.

.. table:: Size and timing through global route at 1 GHz, run w1

   ========================================== ======================= =======================
   Figure                                     Release 1.2 (c11, f4)   Pool of eight (run w1)
   ========================================== ======================= =======================
   cells after synthesis, flip-flops          44,486, 8,027           49,819, 8,683
   placed instances without fill              50,177                  55,513
   instances without taps and fill, groute    47,204 (signed)         52,515
   design area at global route                19,223 um2              19,944 um2
   placement's own estimate, SS               -37.35 ps               -59.93 ps
   clock tree: endpoints repaired, worst      92, -115.49 ps          247, -123.70 ps
   before repair
   clock tree after repair, SS (two corners)  0.0 ps                  -0.1 ps
   global route, func SS setup                -0.24 ps                -0.43 ps
   global route, FF hold (func, shift)        +8.41, +8.41 ps         +7.73, +7.73 ps
   global route, SS hold (func, shift)        +28.81, +22.26 ps       +29.22, +29.22 ps
   wire length, overflow                      679,151 um, 0           743,696 um, 0
   hold-repair cells                          2,464 (179.8 um2)       2,155 (154.5 um2)
   ========================================== ======================= =======================

The worst setup path at global route runs from the pool's age matrix to the
registered request (u_wb first_older to u_bank_arb.wb_request[2]), the
path that grows with the entry count. The endpoints under 111 ps at SS by
class (flow/slack_classes.tcl on the global-route database)::

   class                <limit  failing     WNS ps       TNS ps
   sram_data                 0        0          -          0.0
   sram_control            111        0      19.39          0.0
   gate_enable              83        0       0.18          0.0
   output_port               5        0        8.2          0.0
   input_port               39        0       1.13          0.0
   register                312        2      -0.43         -0.4

No SRAM data pin is under 111 ps, as in release 1.2. The SRAM addresses
and enables read +19.39 ps against +7.72 ps in run f4, the input ports
+1.13 ps (wb_valid into the allocator) against +5.03 ps, and the gate
enables +0.18 ps against -0.24 ps. Global route is within the grade's
aims (no setup below -10 ps at SS, no hold miss at FF in either mode, no
overflow), so detailed routing may start.

The instances without taps and fill are 1.09 times the planned 48,000,
against 0.98 in release 1.2. The two new entries add 656 flip-flops
(their data, masks and fields in every slice), and the entry selects of
the slices and the lookup compare widen from six to eight.

5. Detailed route and ECO
=========================

The same build went on with ``make signoff THREADS=12 JOBS=12`` from the
global route (05:03). Detailed routing took 4,846 s (the router's own
time, peak 28.7 GB) against 3,880 s in run c11, with 24,489 violations
after the first pass against 22,746, and ended with 0 violations.

.. table:: Routed database before and after the ECO at 1 GHz, run w1

   ========================================== ======================= =======================
   Figure                                     Release 1.2 (c9, c11)   Pool of eight (run w1)
   ========================================== ======================= =======================
   detailed route violations                  0                       0
   SS setup before the ECO, func (flow)       -4.9 ps (TNS -6.9)      -0.8 ps (TNS -0.8)
   setup swaps of the ECO, func               3                       2
   cells swapped, func and shift              97 and 16               40 and 1
   SS setup after the ECO, func (flow)        0.0 ps                  0.0 ps
   ========================================== ======================= =======================

6. Sign-off
===========

The make then ran both levels' sign-off side by side (06:40 to 07:06).
Rebuilt and record fail at both levels as they must, since the committed
views and figures are release 1.2's::

   SIGNOFF FAIL dawn_grf (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL dawn_grf_1g (not signed off): 27 passed; failed: slack, rebuilt, record; not applicable: frozen, antenna, levels, faults

Every other check passed at both levels, drc, lvs, routing, power, ir,
gatesim and mutants among them. Power on the workload at TT is 89.48 mW
at 900 MHz and 98.65 mW at 1 GHz (release 1.2: 87.05 and 96.05), the
standard-cell area 8,159.5 um2 (7,436), the wire length 624,770 um
(571,809) and the locked bench's workload 0.859. The sign-off draw was
made before the new hazard-bench phase, so mutant 26 is listed as a
survivor there.

.. table:: Worst slack in sign-off's timing reports, run w1 (ps)

   ====== ====== ============ ============ ============
   Mode   Corner Check        dawn_grf     dawn_grf_1g
   ====== ====== ============ ============ ============
   func   SS     setup        +108.4       -2.6
   func   TT     setup        +211.6       +100.6
   func   FF     setup        +269.4       +158.4
   func   SS     hold         +23.1        +23.1
   func   FF     hold         +6.6         +6.6
   shift  SS     hold         +12.5        +12.5
   shift  FF     hold         +6.6         +6.6
   ====== ====== ============ ============ ============

At 900 MHz every slack passes. At 1 GHz one path misses by 2.6 ps, from
the input disp_regs[5] to u_alloc.dispatch_regs_bad (its 610 ps budget),
through the input buffer, a hold cell (BUFx2), an OR4x1 and a second hold
cell. The flow's ECO session saw no setup miss, so the flow and sign-off
differ by a few picoseconds on this input path. Its cause was not read in
this run. 
7. Not checked
==============

* The pool of eight is not signed off: the 1 GHz setup miss of 2.6 ps
  stands, and its views and record were not written to the repository.
* The sign-off mutant draw has not been run with the phase that catches
  mutant 26 (section 3).
* The specification, design review row G6 and the views describe release
  1.2. None of them has been changed for the pool of eight.

8. The change again on release 1.3's RTL (run w2)
=================================================

The branch of run w1 did not land, so run w2 made the change of section 2
again on release 1.3's RTL (commit b6d875e). The parameter edits and the
hazard bench's POOL_ENTRIES of 8 are kept as
``runs/w1_pool_of_eight.patch``, written by ``git format-patch -1`` from a
local branch and applied with ``git am``. The hazard-bench phase of section
3 that catches mutant 26 was not written again. Function only was run, in
a worktree of its own, beside run c12's detailed route.

.. table:: Pool of eight on release 1.3's RTL, run w2

   ==================================== ================================
   Check                                Result
   ==================================== ================================
   tests/sustained.sh, seeds 1 to 5     0.845, 0.846, 0.843, 0.834, 0.838
                                        (mean 0.841), every seed passes
   release 1.3 without the patch        0.759, 0.761, 0.755, 0.765, 0.765
                                        (mean 0.761), every seed fails
   tests/hazard.sh                      all tests pass
   locked bench (signoff --only bench)  15 of 15, workload 0.859, peak
                                        1.0, latency 4
   ==================================== ================================

The patch has not been laid out, judged or signed off on release 1.3, and
coverage and mutants were not run on it.
