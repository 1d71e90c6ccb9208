.. ----------------------------------------------------------------------------
.. t4_slew_margin_route.rst  Clean build with the 40% slew margin, runs t4, s5
.. ----------------------------------------------------------------------------

=========================================================
Runs t4 and s5: slew margin of 40% at global route
=========================================================

1. Cause
========

Runs s4 and c1 left six pins over the 0.32 ns slew limit at SS, all on
net _12759_, where an INVx1 drives 100 um of wire to four placement repair
buffers. Global route had repaired slews with a margin of 20%, but the
estimate there was far below the extraction:

.. table:: Net _12759_ on the t3 build

   ============================== ============== ==============
   Parasitics                     Wire cap       Worst slew, SS
   ============================== ============== ==============
   placement estimate             18.7 fF        0.289 ns
   global-route estimate          16.6 fF        0.246 ns
   final extraction               26.9 fF        0.387 ns
   final extraction, SLVT driver  26.9 fF        0.337 ns
   ============================== ============== ==============

A buffer ECO on the routed t3 database (flow/eco_buffer.tcl) was tried
first. Its detailed route assigned tracks to every wire again (293,472
vertical wires) and stood at 19 GB eight minutes into its first pass, as
a full route does, so it was stopped.

2. Fix
======

Global route now repairs slews with a 40% margin and capacitance with
20% (commit 517de7e), which aims at 0.192 ns and covers the ratio of 1.57
above. The wb_slot inputs get 40 ps more input hold margin at global
route, because their capture registers sit behind a write-back clock gate
40 ps after the register that the port delays refer to (run t3). The
buffer ECO stays in the flow ahead of the swaps (commit 88bb9c7). It
buffers a net only where a pin stays over 0.31 ns at SS with its driver
tried as SLVT, and otherwise passes the final database on.

Commit 517de7e was cloned into an empty folder and built with
``make groute`` and then ``make signoff``, eight threads. The second
command waited for the detailed route of run c1 to end, since the machine
holds one route at a time. Once the views were written, its sign-off was
stopped, because the views committed then were those of run s4. The new
LEF, Liberty and SDC were committed (c7c89f4), and the whole sign-off ran
at commit c7c89f4 on that build (run s5), whose stage sources equal those
of 517de7e::

   signoff run signoff/dawn_grf.toml -j 10 --record

3. Result
=========

.. table:: Stages of run t4, SS in mode func

   ============ ============ ============ ============ ===================================
   Stage        Setup WNS    Hold WNS     Time         Notes
   ============ ============ ============ ============ ===================================
   place        -            -            613 s        as run c1
   cts          0.0 ps       0.0 ps       723 s        5,352 and 2,131 hold buffers
   groute       -2.0 ps      0.0 ps       714 s        265 slew buffers in 146 nets (29
                                                       in 14 on t3), 440 hold buffers,
                                                       FF hold -0.1 ps, no overflow
   droute       -            -            8,354 s      0 violations, 25.9 GB
   final        -            -            44 s         91,290 fill and decap cells
   eco_buffer   -            -            57 s         nothing to buffer
   eco          0.0 ps       0.0 ps       187 s        156 swaps (func), 43 (shift)
   ============ ============ ============ ============ ===================================

The router's violations fell from 24,416 to 4,665, 3,609, 116, 4 and 0
over its passes, much as on run t3. The buffer ECO found one net over the
limit on the final extraction and left it to the swaps::

   eco_buffer: net5363 cannot take a buffer: 326.5 ps, 313.3 ps with an
   SLVT driver, 78 loads, 16.8 ps of setup slack
   eco_buffer: 1 nets over 320.0 ps at SS, 0 to buffer

Run s5's last line::

   SIGNOFF OPEN dawn_grf (not signed off): 28 passed; open: electrical;
   not applicable: frozen, antenna, levels, faults, record

.. table:: Sign-off figures before and after the change

   ========================= ======================= =======================
   Figure                    s4 and c1 (a326625)     s5 (t4 build, 517de7e)
   ========================= ======================= =======================
   Setup, worst, SS          +0.09 ps                +0.78 ps
   Hold, worst, SS           +5.4 ps                 +8.6 ps (shift)
   Hold, worst, TT           +4.1 ps                 +7.8 ps (shift)
   Hold, worst, FF           +1.9 ps                 +4.0 ps
   Slews over 0.32 ns, SS    6 (0.337 ns)            0 (0.313 ns at most)
   Slews over 0.32 ns, FF    0                       3 (0.320091 ns)
   Port skew, clk, SS, func  49.0 ps                 49.8 ps (limit 55.6)
   Clock-pin slew, TT        38.7 ps                 38.6 ps (limit 60)
   Power on the workload     87.60 mW                87.62 mW
   IR drop, VDD              0.74%                   0.74%
   Placed cells              51,347                  51,626
   Verdict                   OPEN (electrical)       OPEN (electrical)
   ========================= ======================= =======================

Every other check passed, as in run c1: lock, rebuilt, design, bench,
coverage (100% of lines and branches), mutants (30 of 30, 19 of 20 in
control), gatesim, equiv, rtl, size, structure, crossings, placement,
macros, grid, routing, drc (82 of 408 windows), lvs, power, ir, corners,
parasitics, slack, clocks, sdc, constrained, exceptions and goals. The
record check wrote the figures of this run to runs/signoff.csv.

4. Open
=======

The three pins over the limit are loads of net5363, a BUFx5 with 78
loads, which the ECO had already made SLVT::

   _64812_/A1    0.320000    0.320091   -0.000091 (VIOLATED)
   _64809_/A     0.320000    0.320038   -0.000038 (VIOLATED)
   _64805_/A1    0.320000    0.320027   -0.000027 (VIOLATED)

At SS the same pins read 0.3133 ns. The net needs its loads split by a
buffer, which the buffer ECO declines at 78 loads and 16.8 ps of setup
slack, and any buffer costs a new detailed route of the whole block. The
buffer ECO also judges SS alone, so it did not see the fast corner.

5. Own checks
=============

make checks ran at commit 97cc922 on the t4 build and its views, without
remaking any stage, and every check passed::

   PASS instance_count: 58788 cells and 20 macros, 1.22 of the planned 48000
   PASS vt_share: 81 SLVT of 51626 cells, 0.2%
   PASS clock_report: both clocks measured at SS and FF on build/eco/dawn_grf.odb
   PASS no_withdrawn_shape: 106 views hold no fakeram7_256x256
   PASS scan_shift: 8 chains shift their pattern through
   PASS four_state: 6600 checks, no unknown control output
   PASS macro_clock_gate: 800 cycles, 8 macro clocks, 360 reset, 591 busy and 5385 idle macro cycles

The floorplan check passed every item (outline 1.401, placed at 50.6%).
The clock report gives clk 398.0 to 487.7 ps of insertion at SS (89.6 ps
of skew over 7,815 registers) and rp_clk 429.5 to 432.4 ps.

The copies that the buffer ECO makes of the final files kept their dates,
older than the stage's stamp, so any later make would have remade the
buffer ECO, the swaps and the views. Commit 97cc922 touches the outputs in
the rule. On this build the two files were given the end time of their
stage (11:17:28) by hand, and no content changed.

6. Confirmation
===============

The whole sign-off ran once more at commit d163018, with the new views,
record and open item committed, on the same build (834 s, -j 10)::

   signoff run signoff/dawn_grf.toml -j 10 --out build/signoff-s6
   SIGNOFF OPEN dawn_grf (not signed off): 29 passed; open: electrical;
   not applicable: frozen, antenna, levels, faults

rebuilt passed 6 of 6 and record 18 of 18, and electrical held the same
three pins at FF.
