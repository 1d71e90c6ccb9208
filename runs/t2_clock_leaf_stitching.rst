.. ----------------------------------------------------------------------------
.. t2_clock_leaf_stitching.rst  Scan stitching by clock gate, run t2
.. ----------------------------------------------------------------------------

===============================================
Run t2: scan stitching by clock gate
===============================================

1. Cause
========

In run t1 the clock tree was followed by 6,079 hold violations and
10,837 hold buffers. Most endpoints were SI pins: the chains were
stitched by y inside each half-slab, so neighbours often sat on different
clock leaves or behind different clock gates, and the QN-to-SI path is
short. SRAM inputs, which need about 50 ps of hold at every corner, made
up most of the rest.

2. Fix
======

scan_stitch.tcl now keeps the flops of one clock gate together and snakes
the ungated flops east and west through 5 um bands (commit fc368c6). Run
t2 placed and built the clock tree from a clean clone of that commit (RTL
frozen at 79d88a4), four threads.

3. Result
=========

The tool's lines after the tree, before and after repair::

   [INFO RSZ-0046] Found 1783 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5395 hold buffers.
     SS           0.0 ps         0.0 ps       0.0 ps         0.0 ps
     FF           0.0 ps         0.0 ps       0.0 ps         0.0 ps

.. table:: Clock tree, runs t1 and t2

   ===================================== ============== ==============
   Figure                                t1             t2
   ===================================== ============== ==============
   Hold endpoints failing before repair  6,079          1,783
   Hold buffers inserted                 10,837         5,395
   Hold WNS before repair, FF            -51.3 ps       -64.7 ps
   Setup WNS before repair, SS           -75.7 ps       -89.0 ps
   Setup and hold after repair, SS, FF   met            met
   Design area after repair              19,660 um2     19,293 um2
   ===================================== ============== ==============

The remaining 5,395 buffers come close to the plan's allowance of about
five hold buffers on each of the 1,328 SRAM inputs.

Global routing of t2 ended with no overflow (24.7% of the resources,
700,299 um of wire). Before repair setup at SS missed by 48.3 ps and hold
at FF by 12.2 ps; repair met both corners with 807 more hold buffers
(design area 19,355 um2). Run t2 was not routed in detail in this
session, because one detailed route takes about 24 GB and run t1 held
that memory; t1 carries the old stitching through routing.
