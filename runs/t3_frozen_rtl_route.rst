.. ----------------------------------------------------------------------------
.. t3_frozen_rtl_route.rst  Frozen RTL to GDS with the metal-free ECO, run t3
.. ----------------------------------------------------------------------------

==================================================
Run t3: the frozen RTL routed, filled and mended
==================================================

1. Cause
========

Sign-off of the routed t1 database (run s2) failed on four operand capture
flops whose clock pins saw 106 ps of slew against 60 ps, on 56 to 68 slews
over 0.32 ns, on hold of a few picoseconds in mode func and on -33.3 ps of
hold in mode shift from regs_read_data to rp_rdata. The flow timed mode
func only, so the shift-mode crossing was never repaired. A buffer ECO on
the routed t1 database then ran the detailed router over the whole die
again (30 GB, still at its first 10% after 11 minutes) and was stopped.

2. Fix
======

The clock tree stage buffers every register clock pin that lies more than
40 um from its leaf driver (23 buffers; on the t2 tree the capture flops
of each collector had one sink 100 um away). A second session repairs hold
in mode shift after the tree. Global route repairs slew and capacitance
with margins of 20% and 10%, and takes the input ports' minimum delays
12 ps below the specification's, in the flow only. The final stage writes
its extraction after the database, and the ECO stage swaps cells for twins
of the same footprint (SLVT on setup paths, RVT on hold paths, SLVT on the
driver of a slow edge), so no wire moves and no new route is needed.

The run was made in one build folder from commit 9674c56 onwards, stage
by stage as the scripts landed, eight threads. Routing and fill are those
of commit 21e3cbd. The signed database and its views are those of commit
a326625, whose scripts remake every stage unchanged.

3. Result
=========

.. table:: Stages of run t3, SS in mode func

   ============ ============ ============ ============ ============================
   Stage        Setup WNS    Hold WNS     Time         Notes
   ============ ============ ============ ============ ============================
   place        +56.66 ps    -            -            49,091 instances, 48%
   cts          0.0 ps       0.0 ps       672 s        5,352 hold buffers (func)
   cts shift    -            0.0 ps       144 s        2,131 hold buffers (shift)
   groute       0.0 ps       0.0 ps       534 s        no overflow, 693,988 um
   droute       -            -            7,941 s      0 violations, 25.7 GB
   final        -            -            5 s          91,239 fill and decap cells
   eco          0.0 ps       -11.5 ps     180 s        222 swaps (commit 21e3cbd)
   eco          0.0 ps       0.0 ps       310 s        490 swaps (commit a326625)
   ============ ============ ============ ============ ============================

At FF after global route the repair left -3.0 ps on one entry_data input,
measured against the 12 ps input margin, so about +9 ps against the
specification's constraint. Global routing used 24.4% of the resources,
at most 36.6% on M3 and 2.0% on M7.

The ECO's lines on the extracted database::

   eco: func mode before the swaps
     SS         -21.6 ps      -143.9 ps     -23.5 ps      -111.1 ps
     FF           0.0 ps         0.0 ps     -18.4 ps       -88.0 ps
   eco: 2 slew drivers swapped
   eco: func mode, 176 cells swapped
   eco: 6 slew and 0 capacitance violations left
   eco: func mode after the swaps
     SS           0.0 ps         0.0 ps     -11.5 ps       -24.5 ps
     FF           0.0 ps         0.0 ps     -14.7 ps       -54.5 ps
   eco: shift mode, 44 cells swapped

The remaining hold misses ran from the input port wb_slot through one
buffer into u_op_front.wb_entry_slot, whose clock comes 40 ps after the
register that the port delays refer to (it sits behind the clock gate of
write-back entry 3). The one buffer on each path was RVT already, and
sign-off read them at -9.5 to -14.2 ps (run s3).

The ECO was then extended to the capture side (commits d08eecd and
a326625): the buffers and gate that clock the capturing register, up to
twelve cells up the branch, swap to SLVT, and then the register itself to
SLVT or RVT. A swap stands only if setup keeps its floor, no further hold
end fails and the total hold miss falls. The lines of that ECO::

   eco: pass 1, 17 capture clock cells swapped
   eco: pass 2, 1 capture clock cells swapped
   eco: func mode, 194 cells swapped
   eco: func mode after the swaps
     SS           0.0 ps         0.0 ps       0.0 ps         0.0 ps
     FF           0.0 ps         0.0 ps       0.0 ps         0.0 ps
   eco: shift mode, 296 cells swapped

The earlier capture edges moved some scan links into hold misses in mode
shift, which the shift pass mended by RVT swaps. The signed database
holds 58,529 cells without fill (1.22 times the planned 48,000), 432 of
them RVT and 86 SLVT.

4. Weaknesses
=============

* The shift-mode pass after the tree used a 15 ps hold margin and put 2,131
  buffers, mostly on scan links that the functional pass leaves free at
  10 ps. A margin of 10 ps would have served.
* The input margin at global route did not cover the wb_slot paths,
  because the register that the port delays refer to is chosen afresh in
  every session, and in this route it lay 40 ps ahead of those flops'
  clock. The next route needs a larger margin on those input ports, whose
  setup slack is over 500 ps.
* The first ECO pass extracted the database in its own session before
  writing it, which dropped six M2 patch wires from the GDS (sign-off lvs,
  gds/wires). The fix moved extraction into the final stage, and the ECO
  and views were made again.
