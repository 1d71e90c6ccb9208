.. ----------------------------------------------------------------------------
.. t1_clock_tree_and_global_route.rst  Clock tree and global route of run t1
.. ----------------------------------------------------------------------------

============================================
Run t1: clock tree and global route
============================================

1. Set-up
=========

Run t1 continues placement p3 (RTL of commit d6f3234) through the clock
tree and global routing, in a build folder of its own, with the back-end
scripts of commit 3106de5 plus two later edits (a report_cts call in
cts.tcl and the routing-layer setting in droute.tcl). Threads were pinned
to 6 for the clock tree and 8 for routing.

2. Clock tree
=============

The SRAM clock pins were detached before clock_tree_synthesis and hung on
the register tree afterwards, so each bank column is clocked within a few
picoseconds of the flops' mean::

   cts: column 0 clocked from delaynet_62_clk, macros +2.7 ps from the flops' mean
   cts: column 3 clocked from clk_regs, macros +3.4 ps from the flops' mean

The tree used 324 BUFx12 and 888 BUFx16f cells for 8,036 sinks. At SS the
clk latency spans 350 to 476 ps (126 ps of skew, most of it between the
allocator's free-map clock gate and its leaves); rp_clk spans 205 to
238 ps.

After the SDC was read again with the tree built, both corners missed:

.. table:: Timing after the clock tree, before and after repair

   ======== ============ ============ ============ =============
   Corner   Setup WNS    Setup TNS    Hold WNS     Hold TNS
   ======== ============ ============ ============ =============
   SS       -75.7 ps     -820.8 ps    -67.4 ps     -8,930.3 ps
   FF       0.0 ps       0.0 ps       -51.3 ps     -22,835.2 ps
   SS, FF   0.0 ps       0.0 ps       0.0 ps       0.0 ps
   ======== ============ ============ ============ =============

Hold repair found 6,079 failing endpoints and inserted 10,837 hold
buffers. Most endpoints are scan inputs (SI) of flops whose chain
neighbour hangs on another leaf or behind another clock gate, because the
chains are stitched by location alone. This is the main reason why the
design grows from 49,176 placed instances to 62,393 (55,231 without taps,
of which 11,749 hold buffers) after global routing.

3. Global route
===============

Global routing on M2 to M7 ended with no overflow (23.5% of the resources
used, M7 at 1.0%) and 671,794 um of wire. With global-route parasitics
setup at SS missed by 60.1 ps (TNS -1,496.8 ps) and hold at FF by 4.9 ps.
Repair met both at both corners with 912 more hold buffers::

   groute: after repair
     SS           0.0 ps         0.0 ps       0.0 ps         0.0 ps
     FF           0.0 ps         0.0 ps       0.0 ps         0.0 ps

4. Open
=======

The hold-buffer count is a weakness. Stitching each chain in clock-leaf
order (flops of one clock gate or leaf buffer next to each other) is the
fix to try in the next placement; it is not done yet. Shift mode was not
repaired separately in this run.

5. Detailed route
=================

Detailed routing of t1 started from the global-route database on seven
threads and took about 24 GB. The router's counts after its first
passes were::

   [INFO DRT-0199]   Number of violations = 22576.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 4099.

The route finished with no violation and no unrouted net after 7,972 s
(``droute: 0 violations``). The sign-off results on it are in
s2_t1_signoff.rst. A first attempt stopped at once on
a stale set_estimates call (ORD-0013), which the committed droute.tcl no
longer has.
