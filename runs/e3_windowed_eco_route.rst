.. ----------------------------------------------------------------------------
.. e3_windowed_eco_route.rst  Buffer ECO route in a window, runs e3 and e4
.. ----------------------------------------------------------------------------

=====================================================
Runs e3 and e4: the buffer ECO's route in a window
=====================================================

1. Cause
========

The buffer ECO's detailed route kept the existing wires but sent a worker
over every gcell of the block in its first pass, each loading all shapes
of its region, at the time and memory of a full route (run e2, an hour and
up to 25 GB for three buffers). The router does this by design: when a net
already has wires it skips that net in its first three passes, but the
first pass still visits the whole gcell grid.

2. Change
=========

Commit f595ae1 confines the route to a window (flow/eco_buffer.tcl). After
global route is closed, the stage takes the bounding box of the guides of
the nets without wires (the nets that a buffer split), adds a margin of 10
gcells (5.7 um), and narrows the block's gcell grid to that box for the
detailed route only. The router reads its gcell grid from the database,
so no worker then runs outside the window. The guides of the 53,126
routed nets are cleared, since the router would otherwise give them tracks
again (track assignment fell from 294,618 vertical wires to 33, as in try 4
of run e2). The whole grid is put back after the route, before fill and
extraction. Nothing else in the stage changed: the buffers, the locked
placement, the incremental global route, the check of violations and
unrouted nets, fill, extraction and the slack report before and after.

The wires of the other nets are compared with tests/def_wire_diff.py
(commit 7692a97), which reads two DEF files and lists every net whose pins
or wires differ, the order of the wires aside. Its self-test
(tests/def_wire_diff.sh, in ``make ci-checks``) passes on four small
cases and failed once with the comparison made order-sensitive.

3. Runs
=======

Each run used a copy of the c2 build (the signed database, equal to run
c3's) and ran the stage's own command, as ``make eco_buffer`` does, from a
checkout of the commit named::

   THREADS=N ECO_SLEW_LIMIT=LIMIT openroad -no_init -exit \
       -log build/eco_buffer/eco_buffer.log flow/eco_buffer.tcl

The command was called directly because the checkout's make would first
have rebuilt global route, whose script changed after the c2 build
(run g1). Run c4's clean build shared the machine throughout, its
detailed route holding 20 to 26 GB.

Run e3, 200 ps, commit f595ae1
------------------------------

At 200 ps the stage buffers the three nets of run e2 (_12759_, _35623_ and
net5581). Their guides span the logic core from the collectors to the
north pins, and the window came out at 67.83 to 145.35 um by 54.72 to
234.27 um, 35.5% of the grid, which holds most of the block's standard
cells (the SRAMs lie west of it)::

   eco_buffer: route window 67.83 54.72 145.35 234.27 um, gcells 119..254 x 96..410, 35.5% of the grid;
               guides of 53126 routed nets cleared

The router's memory still grew with the workers that it had run, as in a
full route, and both tries were stopped in the first pass without a
violation.

.. table:: Tries of run e3

   ===== ======== ============================================= ========================================
   Try   Threads  Reached                                       End
   ===== ======== ============================================= ========================================
   1     6        first pass 20% after 11 min, 17.7 GB,         stopped by hand as run c4's detailed
                  0 violations                                  route began
   2     3        pin access 14 min; first pass 10% after       stopped by the memory watchdog (4 GB
                  6 min (7.6 GB), 20% after 28 min (16.6 GB),   left) beside run c4's route at 24 GB
                  0 violations
   ===== ======== ============================================= ========================================

Run e4, 201 ps, commit 7692a97
------------------------------

At 201 ps, with the swap target 10 ps lower, _12759_ and net5581 are left
to the swaps (190.8 and 190.7 ps with an SLVT driver) and only _35623_
(221.3 ps, 192.3 ps with an SLVT driver, 2 loads, 167.0 ps of setup
slack) takes a buffer. Its guides run east to west at one height, and the
window is 2.6% of the grid::

   eco_buffer: 50 nets over 201.0 ps at SS or FF, 1 to buffer
   eco_buffer: BUFx4_ASAP7_75t_L eco_slew_buf15458 after _71933_ (NAND2x1_ASAP7_75t_L), 2 loads on _35623_
   eco_buffer: route window 67.83 108.30 141.93 121.98 um, gcells 119..248 x 190..213, 2.6% of the grid;
               guides of 53128 routed nets cleared

Every DRT worker of this block holds gigabytes in the first pass: in run
e3 the router's memory rose by 8 to 9 GB for each tenth of the window's
workers, and in run e4 the memory watchdog saw the machine's free memory
fall under its floor twice as the stage began its route beside run c4's
detailed route (26 GB), at 05:23 with three threads and at 06:45 with six,
and stopped the stage each time. The stage therefore runs on its own
machine share, after run c4's detailed route.

A third try of run e4, with four threads, started at 07:09 while run c4
was in its last detailed-route pass. Pin access took 9 min 28 s and the
router's memory then rose to 27 GB within ten minutes of the first pass,
in a window of 2.6% of the grid, before any progress line; it was stopped
by hand at 07:31, when run c4's sign-off left 3 GB free. So the window
keeps the workers off the rest of the block but does not bound the
router's memory, which on this block reaches that of a full route however
small the window. The cause inside the router has not been found.

4. Result
=========

The buffer ECO's route has not run to its end in this session: its time,
final violations and slack after the buffer are not known. The stage now
routes in a window, and its other wires can be compared with
tests/def_wire_diff.py once it ends.
