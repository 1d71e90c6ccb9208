.. ----------------------------------------------------------------------------
.. e6_buffer_eco_signoff.rst  The buffer ECO's scratch route through sign-off, run e6
.. ----------------------------------------------------------------------------

=========================================================
Run e6: the buffer ECO's scratch route through sign-off
=========================================================

1. Run
======

Run e5 routed the buffer ECO's one net in a scratch session on run c5's
final database and stopped there. Run e6 takes the same ECO on through the
swap ECO, the views and a whole sign-off. Run c6's finished build (release
1.0, equal to run c5's) was copied to a new build folder, and a clone at
commit 1ff3aa1, whose stages up to the final database have run c6's
sources and whose buffer ECO has the scratch route, ran there::

   make signoff ECO_SLEW_LIMIT=201 THREADS=4 JOBS=4

make redid the buffer ECO (its sources differ from 3253489's), the swap
ECO, the views, the sign-off and the own checks. The detailed route of run
b0 shared the machine throughout.

2. Buffer ECO
=============

As in run e5: one net over 201 ps, net5581, took a buffer
(eco_slew_buf15460), the scratch route held 53,130 nets as special wires
and routed 2 in 133 s, and both wire comparisons passed (the routed nets
equal the scratch route's, every other net equals the final database's).
The stage took 332 s and 12.5 GB at most. Slack after the buffer, before
the swaps: SS setup -12.9 ps, hold -17.1 ps; FF setup +225.5 ps, hold
-6.2 ps, the final database's own figures. The swap ECO then swapped 126
cells in mode func and 44 in mode shift.

3. Sign-off
===========

::

   FAIL  rebuilt      3 of 6 items passed, 2 s
   PASS  slack        42 of 42 items passed, 1062 s
   FAIL  routing      5 of 7 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dawn_grf (not signed off): 28 passed; failed: routing, rebuilt; not applicable: frozen, antenna, levels, faults

rebuilt fails as it must: the buffer changes the Liberty arcs of
disp_width[0] in all three views (for instance its SS fall constraint,
247.1 ps committed against 232.6 ps built), so the build's views differ
from release 1.0's.

routing fails on the scratch route's wires. Sign-off's own check of the
routed layout finds two corner-spacing violations, both on the buffered
net::

   Corner Spacing/M3: net5482 and net5581 at 106.587 231.870 um
   Corner Spacing/M4: clknet_0_u_wb.g_entry[5].name_clk and net5581 at 123.774 129.108 um

The scratch router reported 0 violations. Why its check missed these two
was not established in this session. The held nets stand in its session
as special wires, so the likely cause is that corner spacing between a
routed net and a special wire is not checked there; the clock net of the
second marker also has a non-default rule, and sign-off notes that it
held such nets to the LEF's spacing. The DRC deck (82 of 408
windows) passed, slack passed at setup +0.40 ps and hold +3.39 ps, equal
to release 1.0's, and the figures stayed within the record's 2%.

4. Result
=========

The buffer ECO's scratch route is not sign-off clean: its wires break
corner spacing against the held nets. Release 1.0 and the flow of
release 1.1 find no net over the 320 ps threshold, so the stage passes
the final database on and no release holds such wires; the weakness is
listed in the README and the integration notes. A mend would have the
scratch session check the routed nets against the held shapes with
every rule, or repair the markers on the whole database, and it was not
tried in this session.
