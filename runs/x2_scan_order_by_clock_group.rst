.. ----------------------------------------------------------------------------
.. x2_scan_order_by_clock_group.rst  Scan chains stitched by clock group, run x2
.. ----------------------------------------------------------------------------

=====================================================
Run x2: scan chains stitched by clock group
=====================================================

Release 1.1 left 304 hold-repair cells on scan links (226 of them on links
across clock branches, run h1, section 5) and a worst FF hold of +5.02 ps
on such a link. This run reads why those links need cells, changes the
chain order at that cause, and judges the change at the clock tree and
global route against release 1.1's own databases.

1. Why links between clock groups need hold cells
=================================================

flow/scan_links.tcl lists every scan link of a database: the capturing
flop, the flop whose QN launches into its SI (through any hold cells), the
cells, both clock pins' earliest arrival at one corner, the clock gate (or
"ungated") behind each flop, the distance and the SI hold slack.
flow/scan_links.py sums such a file by class (it stops on a file without
its header or with a short line; tried on a cut file, it exited 1). On run
b0's global-route database at FF (release 1.1's flow):

::

   links 7,865, 321 hold cells, 145 clock sources
   class           links w/cells  cells     skew, links without cells      skew, links with cells
   one branch       7168      62     62         -0.0 (-24.8 to +21.8)        +3.5 (-0.4 to +19.4)
   across            681     246    251         -1.3 (-36.3 to +20.7)       +2.7 (-14.9 to +28.5)
   port or latch      16       8      8                             -                           -

(scan_links.tcl counts 321 cells on the chains; the census counts 304 as
scan links and puts the rest of those in other classes, by the first
endpoint that each cell serves.)

A third of the links between clock groups carry a hold cell, one in a
hundred within a group, and the clock arrival difference of the links with
cells is near zero in both classes: skew is not the cause. The hold report
of one such link at FF (OpenSTA on the global-route database,
collector_tag[18] of collector 3 into collector_slot[10] of collector 2)
shows what is. The two clock paths part at clkbuf_2_3_0_clk, the second
level of the tree, and each collector's gate hangs on its own leaf with
its own branch-delay buffers below it. The launching clock arrives at
240.11 ps (early derate 0.95), the capturing one at 281.15 ps (late derate
1.05); clock reconvergence pessimism removal gives back 19.56 ps of the
common part only. Against 8 ps of hold uncertainty and 5.39 ps of hold
time, the flop's own QN at 273.08 ps leaves about -1.5 ps; the one
HB4xp67 (41.95 ps) makes +40.42 ps. Within one group the two clock paths
share the gate and the buffers below it, so the derates cost little.

The chains are cut from the flops in x order (a slab of 983 flops per
chain, each half ordered by clock group): the 145 clock groups (the 64-bit
capture registers behind their collector gates, the thread table's
entries, the free map and the ungated registers) reach across several
slabs, so the 16 chain halves held 681 links between groups.

2. The change
=============

flow/scan_stitch.tcl now takes the flops in west-to-east order of their
clock groups (by the mean x of each group's flops, each group's flops from
west to east) before it cuts the slabs, so that a group is split only where
a chain or a half ends; inside a half the order is as before (groups by
mean y, each snaked in 5 um bands). SCAN_ORDER=slabs gives release 1.1's
order. The chains stay 983 and 984 flops long.

3. Judged before routing
========================

Run x2 built this change through global route from run b0's floorplan with
three threads (a clone of c516df7 with the change of section 2 behind
SCAN_ORDER=groups, set for the run; commit 57f9822 holds the same code
with that order as the default, and run b2's global route equals run x2's
in all six sessions and the census), and run x2b built release 1.1's flow the same way: its
census, wire length and the six one-corner sessions of flow/judge.sh equal
run b0's (twelve threads) exactly, so the flow through global route does
not depend on the thread count, and x2 against b0 shows the change alone.

.. table:: Hold-repair cells by class at global route (census, all passes)

   =============== ======== ======== ======== ======== ======== ========
   Class           b0 CTS   b0 total x2 CTS   x2 total change   of b0
   =============== ======== ======== ======== ======== ======== ========
   SRAM pins       2,531    2,854    2,580    2,884    +30      +1.1%
   input ports     169      372      168      381      +9       +2.4%
   scan links      251      304      83       114      -190     -62.5%
   across branches 121      139      125      159      +20      +14.4%
   all             3,072    3,669    2,983    3,538    -131     -3.6%
   =============== ======== ======== ======== ======== ======== ========

The CTS columns count the functional pass after the tree; the shift pass
added 28 (b0) and 27 (x2), global route 569 and 555. The scan links left
are 14 across branches and 100 within one (b0: 226 and 78): 148 links
between groups remain (run x2's scan_links at FF: 14 with a cell), and the
within-group links grew from 7,168 to 7,702.

The other classes move because the new SI nets change the detailed
placement and the repairs that follow it; they are not the chain order's
own effect, and their sum is +59 cells.

.. table:: Worst slack at global route, one mode and corner a session (flow/judge.sh)

   ===== ====== ===== ========== ========== =====================================================================
   Mode  Corner Check b0 ps      x2 ps      x2 worst path
   ===== ====== ===== ========== ========== =====================================================================
   func  SS     setup +0.71      -3.86      wb_valid to g_slice[0].u_slice.g_entry[2].g_lane[0] clock gate ENA
   func  SS     hold  +24.73     +29.15     collector capture_q[47] to opnd_src0[47]
   func  TT     hold  +17.36     +16.30     scan link within collector 3 of slice 2
   func  FF     hold  -0.15      +7.51      the same scan link
   shift SS     hold  +23.96     +26.59     regs_read_data[24] to rp_rdata[24]
   shift FF     hold  -0.15      +7.51      the scan link above
   ===== ====== ===== ========== ========== =====================================================================

The setup miss at SS is an input port into a lane clock gate's enable, and
a second endpoint (wd_in[45] of the bank 0, slice 0 SRAM) reads -0.02 ps;
both lie in the range that the ECO's threshold-voltage swaps mend (run b0
went from +0.71 ps at global route to +1.08 ps signed), which the routed
build (run b2) is to show. The FF hold at global route rose from -0.15 ps
on an SRAM pin to +7.51 ps.

Wire length at global route: 678,284 um against 686,481 um (-1.2%); the
scan links' flop-to-flop distances sum to 40,132 um against 48,044 um, so
the grouped chains are also the shorter ones. Neither run overflowed.

4. Run b2: the change routed and signed
======================================

Run b2 built commit 57f9822 from a fresh clone in an empty build folder:
``make groute`` with three threads while run c7 routed, then ``make
signoff THREADS=12 JOBS=12`` once run c7 had ended (detailed route 4,717 s,
26.3 GB at most, 0 violations). Its global route equals run x2's in all six
judge sessions and the census. Its sign-off, against release 1.1's views::

   FAIL  rebuilt      1 of 6 items passed, 1 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  drc          3 of 3 items passed, 616 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dawn_grf (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

Rebuilt failed as it must: the three Liberty views and both SDC views
differ from release 1.1's (the LEF is the same). Every own check of ``make
checks`` passed (3,538 hold cells classified, 8 chains shift their
pattern through, 164 SLVT of 47,251 cells). Its views were then committed
(baf87f3), and ``signoff run --out build/signoff-head`` in its folder at
that commit gave SIGNOFF PASS, 30 passed, in 672 s (rebuilt passing on
the committed views).

.. table:: Run b2 against release 1.1 (run c7), sign-off reports (flow/release_compare.py)

   ============================== ======== ========
   Figure                         1.1 (c7) b2
   ============================== ======== ========
   placed cells                   47,378   47,251
   hold-repair cells              3,669    3,538
   standard-cell area, um2        7,485.3  7,474.8
   leakage, mW (TT)               2.652    2.652
   power on the workload, mW (TT) 87.286   87.262
   wire length, um                579,985  572,173
   vias                           658,530  655,349
   sign-off DRC violations        0        0
   worst setup, SS, ps            +1.08    +1.05
   worst hold, func FF, ps        +5.02    +7.46
   worst hold, shift FF, ps       +5.02    +5.30
   worst hold, func SS, ps        +24.19   +25.55
   worst hold, func TT, ps        +13.72   +15.90
   worst hold, shift SS, ps       +6.81    +7.08
   worst hold, shift TT, ps       +8.10    +8.57
   ============================== ======== ========

The SS setup miss of the global route was mended by the ECO: the worst SS
setup is +1.05 ps (u_op_front.wb_entry_valid[2] into the bank 2, slice 0
SRAM), the ECO's 1 ps target. The worst FF hold in func is now a scan link
within one group (collector 3 of slice 2, +7.46 ps), and in shift the
register port's rp_rdata[4] (+5.30 ps), where release 1.1's +5.02 ps was a
scan link across two collectors.

What it gained against release 1.1: 131 hold-repair cells (3.6%; 190 on
the scan links, 59 more elsewhere from the changed placement), 7,812 um of
wire, 127 placed cells, and 0.3 to 2.4 ps of hold at FF; setup at SS and
power are unchanged within 0.03 ps and 0.03 mW. It is not a release: a
clean ``make signoff`` of a commit holding the change and run b2's views
has not run.
