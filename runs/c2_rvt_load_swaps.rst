.. ----------------------------------------------------------------------------
.. c2_rvt_load_swaps.rst  Clean build with RVT load swaps for slew, runs c2, s7
.. ----------------------------------------------------------------------------

=====================================================================
Runs c2 and s7: loads of a wire-bound slew net swapped to RVT
=====================================================================

1. Cause
========

Run s5 left three pins over the 0.32 ns slew limit at FF, by at most
0.09 ps, all loads of net5363, a BUFx5 with 78 loads that the ECO had
made SLVT. The same pins read 0.3133 ns at SS. The slow corner's driver
is about twice as slow as the fast one's (BUFx5 SLVT, 320 ps in and
184 fF out: 383 ps at SS, 195 ps at FF), so a pin that reads worse at FF
than at SS carries a slew that the wire makes, not the driver. The wire's
share follows its resistance times the capacitance behind it, and the
input pins are a large part of that capacitance. The kit's Liberty gives
the fast corner's input pins 18% more capacitance than the slow corner's,
and RVT pins 4 to 5% less than LVT ones:

.. table:: Input pin A capacitance in fF, read from the kit's Liberty

   =========== ========= ========= ========= ========= =========
   Corner      Vt        NAND2xp5  INVx1     AO22x1    BUFx2
   =========== ========= ========= ========= ========= =========
   SS          RVT       0.460     0.579     0.347     0.507
   SS          LVT       0.477     0.599     0.362     0.520
   FF          RVT       0.548     0.684     0.415     0.577
   FF          LVT       0.574     0.713     0.436     0.596
   FF          SLVT      0.598     0.741     0.458     0.616
   =========== ========= ========= ========= ========= =========

A buffer on the net would cost a new detailed route of the whole block
(run t4), and a threshold-voltage swap moves no wire.

2. Fix
======

Commit 4372691 adds a pass to the swap ECO (flow/eco.tcl): for each net
with an input pin over 317 ps at SS or FF, after its driver has been
tried as SLVT, its LVT loads swap to RVT, those with the most setup slack
first, until the net's worst pin is under 317 ps. A swap stands only while
the load keeps 10 ps of setup slack and the driver keeps its hold slack.
The 3 ps under the limit allow for sign-off's own extraction. Commit
da0edab makes the buffer ECO read SS and FF, so that such a net is listed
there with its figures before the swaps.

The build folder of earlier runs was gone, so the whole flow was built
again from an empty folder, eight threads, with ``make droute`` started at
commit e39b420; the stages up to the detailed route have the same sources
at every later commit of this record. ``make eco``, ``make views`` and the
sign-off were to follow on that build.

3. Result
=========

.. table:: Stages of run c2, SS in mode func

   ============ ============ ============ ============ ===================================
   Stage        Setup WNS    Hold WNS     Time         Notes
   ============ ============ ============ ============ ===================================
   cts          -            -            943 + 216 s  as run t4
   groute       -2.0 ps      0.0 ps       1,046 s      FF hold -0.1 ps, as run t4
   droute       -            -            16,611 s     0 violations, 26.8 GB; 24,416,
                                                       4,665, 3,609, 116, 4 and 0 over
                                                       the passes, as run t4
   final        -            -            50 s         as run t4
   eco_buffer   -            -            153 s        nothing to buffer (SS and FF read)
   eco          0.0 ps       0.0 ps       199 + 160 s  191 swaps (func), 35 of them loads
                                                       of net5363 to RVT
   ============ ============ ============ ============ ===================================

Each stage gave the figures of run t4, as a repeat at a fixed thread count
does. The machine was slower than that of run t4: the router's first three
passes took 66, 82 and 68 minutes, and its whole run 277 minutes, where run
t4's took 139.

The buffer ECO, now reading both corners, found the net of run s5 and left
it to the swaps, and the swap ECO's new pass mended it on the final
extraction::

   eco_buffer: net5363 cannot take a buffer, left to the load swaps: 326.5 ps,
   320.1 ps with an SLVT driver, 78 loads, 16.8 ps of setup slack
   eco: 1 slew drivers swapped
   eco:   net5363: 35 of 78 loads to RVT, worst pin 320.09 ps, then 316.88 ps
   eco: 0 slew and 0 capacitance violations left

Setup and hold came out at 0.0 ps worst at SS and FF in both modes after
the swaps, as in run t4.

4. Sign-off
===========

The electrical and slack checks ran on the c2 build at commit 4829221
(290 s, -j 12)::

   signoff run signoff/dawn_grf.toml --only electrical,slack -j 12 --out build/signoff-e1
   FAIL  electrical   13 of 14 items passed, 288 s
           fail pending/*: nothing fails under the pending row dawn_grf:electrical: remove the row
   PASS  slack        42 of 42 items passed, 289 s
   figures: period_ns=1.111 setup_slack_ns=0.000783 hold_slack_ns=0.004042

Every slew and capacitance item passed in both modes at SS, TT and FF;
the one failed item is the pending row, which no longer has a miss under
it and was removed from signoff/pending:

.. table:: Worst slew on the signed database, run s5 and this run

   ========== ========================= =========================
   Corner     s5 (t4 build)             e1 (c2 build)
   ========== ========================= =========================
   SS         0.3133 ns                 0.3101 ns (_64812_/A1)
   TT         -                         0.3039 ns (_64812_/A1)
   FF         0.320091 ns (3 over)      0.3169 ns (_64812_/A1)
   ========== ========================= =========================

The worst capacitance is 16.31 fF at FF against 23.04 fF. Setup
(+0.78 ps at SS) and hold (+4.0 ps at FF) equal run s5's.

Not run on this build: the whole sign-off, and so the rebuilt and record
checks, and the views of ``make views``. The views committed under views/
are still those of run t4, and the 35 RVT loads change the netlist that
they come from, so rebuilt would fail on them until they are made again
and committed.
