.. ----------------------------------------------------------------------------
.. h1_hold_repair_at_causes.rst  Hold-repair cells of release 1.0, by cause
.. ----------------------------------------------------------------------------

======================================================
Run h1: hold-repair cells of release 1.0, by cause
======================================================

1. Baseline
===========

Release 1.0 is commit 3253489 and its clean ``make signoff`` run c5. Its
build was gone from this machine, so the commit was cloned again into a new
folder with an empty build folder and built with the same command, twelve
threads (run c6, runs/c6_release_1_0_rebuild.rst). Its stage logs repeat run
c5's: 5,352 hold buffers in the functional pass after the clock tree, 2,131
in the shift-mode pass and 440 at global route.

checks/hold_census.tcl puts every cell that hold repair inserted (instances
named hold<N>) in one class, from the netlist alone: the SRAM input it
feeds, an output port, the scan input of a flop, a register fed from an
input port, or a flop-to-flop path within one clock branch (the same clock
gate, or both ungated) or across branches. Each cell is counted in the
first stage database that holds it. tests/hold_census.sh checks it on a
small layout with one cell of each class and fails it on a hold cell that
drives nothing, on a missing layout and on a missing stage database; the
test passes only if the script fails on each of those three (CI's
ci-checks step runs it). On run c6's global-route database::

   hold_census: 7920 hold cells, 577.6 um2, of 51648 instances without taps and fill (15.3%)
     class           cts_func cts_shift    groute     total
     sram_pin            4488       970       177      5635
     input_port           344       120       255       719
     output_port            0         0         0         0
     scan_link            329       897        10      1236
     one_branch             0         2         0         2
     across               186       142         0       328
     sram_read              0         0         0         0
     all                 5347      2131       442      7920

The scan links split into 799 within one branch and 437 across branches.
Every SRAM-pin cell sits on a path launched by a register. 7,917 cells are
BUFx2_ASAP7_75t_L; five of the functional pass's cells were later removed
by setup repair, and three larger SLVT buffers came from resizing. The
51,648 instances include the 20 macros (51,628 cells).

2. The causes, read from the reports
====================================

Each cause that the scripts suggested was checked against run c6's logs
and the census.

.. table:: Causes of the hold-repair cells of release 1.0

   =============================== ============ ====================================================
   Cause                           Read         Evidence
   =============================== ============ ====================================================
   shift pass margin of 15 ps      confirmed    before its repair the shift pass read a worst hold
                                                of -0.0 ps at FF, and 1,980 endpoints under the
                                                15 ps margin; its 2,131 cells (970 SRAM pins, 897
                                                scan links, 142 across branches, 120 input ports)
                                                bought margin between 10 and 15 ps on paths that
                                                the functional pass had met at 10
   HB delay cells barred by *xp*   confirmed    every hold fix is a chain of BUFx2; HB4xp67 gives
                                                2.6 times the delay of a BUFx2 at FF (32.7 against
                                                12.6 ps into a BUFx2 load) for 1.4 times the area
                                                (0.102 against 0.073 um2)
   SRAM clocks balanced with the   confirmed,   5,635 of the 7,920 cells (71%) feed SRAM inputs.
   flops                           not mended   The SRAM's hold time is 50 ps at every corner
                                                (Liberty, typical-only view), and the columns are
                                                clocked +0.7 to +3.2 ps from the flops' mean.
                                                Clocking them earlier trades setup at the SRAM
                                                inputs, which are the block's setup-critical
                                                endpoints (section 4)
   scan links across branches      partly      1,236 scan-link cells: 897 from the shift pass's
                                                margin, 329 from the functional pass, 10 at global
                                                route; 437 sit on links across clock branches and
                                                799 within one. Chain order after the tree was not
                                                tried
   flow against sign-off reading   see         section 5
   =============================== ============ ====================================================

3. Flow against sign-off
========================

Every margin above rests on how far the flow's timing and sign-off's
agree, so the readings were set side by side first. flow/correlate.tcl
writes the worst setup and hold slack of every endpoint of one mode and
one corner in an OpenROAD session of its own, as sign-off times them, and
flow/slack_compare.py compares two such files endpoint by endpoint. All
readings below are of run c6's databases, mode func, one corner a session.

The +6.82 ps read by the project's own session on run c5's signed
database (runs/c5_clean_make_signoff.rst, section 3) is explained: that
session read the LVT and SLVT Liberty only, while the ECO stage swaps
cells to their RVT twins, whose Liberty lies apart in build/kit_eco.
Every path through a swapped cell went untimed. The op_slot[0] path runs
through hold13600, which the ECO swapped to BUFx5_ASAP7_75t_R, and the
port budgets' reference register, chosen among the timed registers, moved
from u_op_front.g_entry[1].slot_q[2] (sign-off's) to slot_q[1]. With
build/kit_eco's Liberty read as well (flow/correlate.tcl now sources
flow/eco_kit.tcl where that kit exists), the own session reads +3.39 ps
on op_slot[0] at FF, sign-off's figure and path, with sign-off's reference
register. Read without it, the same session gives 18,395 endpoints and
+6.82 ps; with it, 18,055 and +3.39 ps.

The extraction is not a cause. The view SPEF that flow/views.tcl writes
and the SPEF that sign-off extracts for itself (with via resistances set
on the cut layers) give the same hold and setup slack at FF on every one
of the 18,055 endpoints, to 0.01 ps.

The flow's last estimate before routing is the global-route database,
timed on its global routes. Against the signed database, FF hold:

.. table:: FF hold slack, signed database minus global-route estimate, run c6

   ======================= ======== ======== ======== ======== ========
   Endpoints               Count    Mean     Stdev    Min      Max
   ======================= ======== ======== ======== ======== ========
   SRAM pins               1,328    +8.04    7.05     -12.70   +29.22
   scan inputs             7,864    -0.22    1.33     -11.53   +18.55
   register and gate pins  7,981    +1.95    6.58     -43.72   +31.37
   output ports            824      -3.77    4.19     -28.75   +3.03
   all                     17,997   +1.19    5.49     -43.72   +31.37
   ======================= ======== ======== ======== ======== ========

Routing gives the SRAM pins 8 ps of hold on average, and the scan links
keep their estimate within about a picosecond. The worst loss, -43.72 ps,
is sign-off's worst path itself: op_slot[0] into u_op_front.g_entry[2].
slot_q[0] reads +47.11 ps on the global-route estimate (reference register
u_wb.entry_bank[19], chosen in that session) and +3.39 ps signed
(reference register u_op_front.g_entry[1].slot_q[2]). Input-port hold
moves with the register that the port budgets refer to, which each
session chooses afresh from the clock arrivals at its corner, and with
the ECO's swaps on the capture side; the flow's 12 ps on the input ports'
minimum delays at global route (flow/groute.tcl) is what covers it.

SS setup, the same two readings:

.. table:: SS setup slack, signed database minus global-route estimate, run c6

   ======================= ======== ======== ======== ======== ========
   Endpoints               Count    Mean     Stdev    Min      Max
   ======================= ======== ======== ======== ======== ========
   SRAM pins               1,328    -8.00    13.80    -46.98   +33.80
   scan inputs             7,865    +1.17    3.02     -37.39   +25.46
   register and gate pins  8,038    -0.97    15.75    -50.10   +77.13
   output ports            824      +9.98    8.00     -4.71    +46.31
   all                     18,055   -0.05    11.90    -50.10   +77.13
   ======================= ======== ======== ======== ======== ========

The four worst signed setup endpoints are SRAM data pins that the global
route estimated 20 to 32 ps better: wd_in[6] of the bank 1, slice 3 SRAM
reads +29.24 ps there and +0.40 ps signed. The SRAM inputs lose 8 ps on
average from global route to sign-off, and their worst ones most, so the
thin setup margin is made after global route, on the wires into the
SRAMs' M4 pins. Every macro is placed mirrored (MY), so those pins face
east into the macro's own channel.

4. The SRAM clock, a trade read on both sides
=============================================

The SRAM columns are clocked within 3.2 ps of the flops' mean arrival
(cts.tcl, "Macros on the register tree"). Clocking them earlier by some
delay would give every SRAM input that much more hold at every corner,
and the read paths from the SRAM outputs as much more setup; it would take
the same from the setup of every path into an SRAM input. On the global
route of the change below (run x1), the SRAM inputs are the block's
setup-critical endpoints at SS: the worst is addr_in[1] of the bank 0,
slice 0 SRAM at +0.71 ps, 160 of the 1,328 SRAM inputs have less than
30 ps and 404 less than 50 ps, and section 3 shows them losing another
8 ps on average by sign-off. The read paths are not among the worst
hundred. The SRAM clocks were therefore left where they are; an earlier
SRAM clock would need the SRAM input paths made faster first.

5. The change, judged before routing
====================================

Commit 3b7058e makes two changes, each at one of the causes above:

* Hold repair may use the kit's hold delay cells, HB1xp67 to HB4xp67 in
  LVT, and in that call alone (flow/scenes.tcl, repair_hold). The repair
  picks the cell with the most delay per area, HB4xp67. It inserts a cell
  only where the path's setup slack takes its whole delay, so a second
  call with the cells barred again mends what is left with BUFx2.
* The shift pass repairs with the functional margin of 10 ps, and keeps
  the 5 ps more that the clk/rp_clk crossings need as hold uncertainty
  between the two clocks (8 + 5 ps) in that session alone
  (flow/cts_shift.tcl).

Run x1 built the clock tree and global route of this flow on run c6's
placement (four threads), and run b0, the clean build of 3b7058e, repeated
its global-route figures exactly. Both were judged with flow/judge.sh:
six OpenROAD sessions, one mode and one corner each, and the census.

.. table:: Hold-repair cells by class and pass, global-route databases

   =============== ======= ======= ======= ======= ======= ======= ======= =======
   Class           1.0     1.0     1.0     1.0     3b7058e 3b7058e 3b7058e 3b7058e
                   CTS     shift   groute  total   CTS     shift   groute  total
   =============== ======= ======= ======= ======= ======= ======= ======= =======
   SRAM pins       4,488   970     177     5,635   2,531   3       320     2,854
   input ports     344     120     255     719     169     12      191     372
   scan links      329     897     10      1,236   251     1       52      304
   one branch      0       2       0       2       0       0       0       0
   across branches 186     142     0       328     121     12      6       139
   all             5,347   2,131   442     7,920   3,072   28      569     3,669
   =============== ======= ======= ======= ======= ======= ======= ======= =======

3,648 of the 3,669 cells are HB4xp67, 21 are BUFx2. The hold cells take
373.8 um2 against 577.6 um2, and the design area at global route is
19,281 um2 against 19,485 um2. The scan links left are 226 across
branches and 78 within one.

.. table:: Worst slack at global route, one mode and corner a session

   ====== ====== ======= ============ ============ =====================================================
   Mode   Corner Check   1.0 (c6)     3b7058e (b0) Worst path of 3b7058e
   ====== ====== ======= ============ ============ =====================================================
   func   SS     setup   -1.74 ps     +0.71 ps     wb_entry_valid[1] to addr_in[1], bank 0 slice 0 SRAM
   func   SS     hold    +29.32 ps    +24.73 ps    scan link into a capture register's SI
   func   TT     setup   +128.87 ps   +128.72 ps   rst_n recovery at the core reset synchronizer
   func   TT     hold    +18.36 ps    +17.36 ps    the same scan link
   func   FF     setup   +199.18 ps   +200.46 ps   rst_n recovery
   func   FF     hold    +9.50 ps     -0.15 ps     entry_data[154] to wd_in[26], bank 0 slice 1 SRAM
   shift  SS     hold    +17.53 ps    +23.96 ps    regs_read_data[24] to rp_rdata[24]
   shift  TT     hold    +18.36 ps    +17.36 ps    the scan link above
   shift  FF     hold    +9.50 ps     -0.15 ps     as func FF
   ====== ====== ======= ============ ============ =====================================================

Shift-mode setup has over 3.9 ns at every corner in both. The one FF hold
miss of 3b7058e, -0.15 ps at an SRAM data pin, is left by the
legalization and incremental global route after repair, as release 1.0's
-0.1 ps was, and is for the ECO's swaps after routing. Pin access found an
access point for every HB4xp67 (no DRT-0073 message in the global route or
the detailed route), and every placement check passed.

At the clock tree, with placement estimates, 3b7058e read -78.7 ps of
setup at SS (TNS -1,242 ps) against release 1.0's -25.0 ps (TNS -195 ps),
on input paths into clock-gate enables, in the one-corner sessions; the
flow's own two-corner session read -3.0 ps. Setup repair at global route
recovered it, as the table shows.

6. Release 1.1, signed, against release 1.0
===========================================

Run b0 cloned 3b7058e into a new folder, made its build folder an empty
link, and ran ``make signoff THREADS=12 JOBS=12``, started first after the
flow was committed. Its detailed route waited for run c6's to end (the
machine holds one 28 GB route at a time) and then took 5,898 s and 27.0 GB
in five passes (23,353, 4,457, 3,718, 84 and 0 violations; run c6 took
5,342 s in seven, both sharing the machine). The make was stopped at the
start of its sign-off step, once the views were written, since the
rebuilt check had to fail on the committed views of release 1.0. Then, in
the same folder:

* the views were committed (87122fb), and ``signoff run --record`` gave
  SIGNOFF PASS, 29 passed (record not applicable while it records), with
  setup +0.016 ps at SS, and every own check of ``make checks`` passed;
* since that setup figure was thinner than release 1.0's +0.40 ps, the
  ECO's setup target went from 0 to 1 ps (eeb9fca; section 3 shows that
  the ECO and sign-off read the same extraction). make remade the ECO (64
  setup swaps against 54) and the views, which came out byte for byte
  equal to those committed;
* ``signoff run --record`` again: SIGNOFF PASS, 29 passed, setup +1.08 ps;
  ``make checks`` passed every own check, the hold-cell census among them;
  runs/signoff.csv was committed from it (4f3fa8d);
* ``signoff run --release --out build/signoff-release`` at 4f3fa8d (run r4):
  SIGNOFF PASS, 30 passed, the record check among them, nothing open,
  in 917 s.

The side-by-side figures of the two sign-offs:

Written by flow/release_compare.py from the sign-off folders of runs c6
and b0 (build/signoff/dawn_grf). Endpoints are named by instance, as the
path reports give them.

   ============================== ======== ========
   Figure                         1.0 (c6) 1.1 (b0)
   ============================== ======== ========
   verdict                        PASS     PASS
   placed cells                   51,628   47,378
   standard-cell area, um2        7,689.0  7,485.3
   utilization, %                 50.62    50.09
   leakage, mW (TT)               2.658    2.652
   combinational, mW (TT)         5.838    5.494
   sequential, mW (TT)            3.285    3.306
   clock network, mW (TT)         3.723    3.716
   SRAM macros, mW (TT)           74.776   74.770
   power on the workload, mW (TT) 87.623   87.286
   wire length, um                584,234  579,985
   vias                           683,099  658,530
   sign-off DRC violations        0        0
   static IR drop, % of VDD       0.737    0.737
   worst setup, ps                +0.40    +1.08
   worst hold, ps                 +3.39    +5.02
   ============================== ======== ========

   ===== ====== ===== =========== ======================================================================================= =========== ==========================================================================================================================================
   Mode  Corner Check 1.0 (c6) ps 1.0 (c6) path                                                                           1.1 (b0) ps 1.1 (b0) path
   ===== ====== ===== =========== ======================================================================================= =========== ==========================================================================================================================================
   func  SS     setup +0.40       u_op_front.wb_entry_valid[2]$_SDFFE_PN0P_ to g_bank[1].u_bank.g_slice[3].u_sram.u_macro +1.08       u_wb.g_first[3].g_second[5].g_pair.first_older$_SDFFE_PP1P_ to g_bank[1].u_bank.g_slice[3].u_sram.u_macro
   func  SS     hold  +14.49      op_slot[0] to u_op_front.g_entry[2].slot_q[0]$_DFF_P_                                   +24.19      wb_data[39] to g_slice[0].u_slice.entry_data[103]$_DFF_P_
   func  TT     setup +161.54     rst_n to u_core_reset_sync.u_stage2                                                     +162.49     rst_n to u_core_reset_sync.u_stage2
   func  TT     hold  +9.45       op_slot[0] to u_op_front.g_entry[2].slot_q[0]$_DFF_P_                                   +13.72      g_slice[0].u_slice.g_collector[0].g_source[1].capture_q[41]$_DFF_P_ to g_slice[0].u_slice.g_collector[1].g_source[1].capture_q[63]$_DFF_P_
   func  FF     setup +226.07     rst_n to u_core_reset_sync.u_stage2                                                     +227.11     rst_n to u_core_reset_sync.u_stage2
   func  FF     hold  +3.39       op_slot[0] to u_op_front.g_entry[2].slot_q[0]$_DFF_P_                                   +5.02       g_slice[0].u_slice.g_collector[1].g_source[1].capture_q[60]$_DFF_P_ to g_slice[0].u_slice.g_collector[3].g_source[1].capture_q[29]$_DFF_P_
   shift SS     setup +4043.45    scan_en to g_slice[0].u_slice.g_collector[3].g_source[1].capture_q[27]$_DFF_P_          +3967.66    scan_en to g_slice[0].u_slice.g_collector[1].g_source[0].capture_q[27]$_DFF_P_
   shift SS     hold  +7.57       regs_read_data[19]$_DFF_P_ to rp_rdata[19]$_DFF_P_                                      +6.81       regs_read_data[23]$_DFF_P_ to rp_rdata[23]$_DFF_P_
   shift TT     setup +4342.52    scan_en to g_slice[0].u_slice.g_collector[1].g_source[0].capture_q[27]$_DFF_P_          +4279.44    scan_en to g_slice[0].u_slice.g_collector[1].g_source[0].capture_q[27]$_DFF_P_
   shift TT     hold  +8.03       regs_read_data[11]$_DFF_P_ to rp_rdata[11]$_DFF_P_                                      +8.10       regs_read_data[23]$_DFF_P_ to rp_rdata[23]$_DFF_P_
   shift FF     setup +4493.99    scan_en to g_slice[0].u_slice.g_collector[1].g_source[0].capture_q[27]$_DFF_P_          +4437.89    scan_en to g_slice[0].u_slice.g_collector[1].g_source[0].capture_q[27]$_DFF_P_
   shift FF     hold  +3.39       op_slot[0] to u_op_front.g_entry[2].slot_q[0]$_DFF_P_                                   +5.02       g_slice[0].u_slice.g_collector[1].g_source[1].capture_q[60]$_DFF_P_ to g_slice[0].u_slice.g_collector[3].g_source[1].capture_q[29]$_DFF_P_
   ===== ====== ===== =========== ======================================================================================= =========== ==========================================================================================================================================


Hold-repair cells of the signed databases, by class and pass
(checks/hold_census.tcl in ``make checks``): release 1.0 7,920 (the table
of section 1, 577.6 um2), release 1.1 3,669 (the 3b7058e column of
section 5, 373.8 um2, 7.7% of 47,398 instances): 46% of release 1.0's.

Flow against sign-off, release 1.1, read as in section 3 (FF hold and SS
setup, signed minus global-route estimate, all 18,055 endpoints): hold
mean +1.15 ps, standard deviation 5.19 ps (SRAM pins +5.80, scan inputs
-0.22, registers +2.30, output ports -4.32); setup mean -0.07 ps, standard
deviation 11.61 ps (SRAM pins -6.32). The worst signed setup endpoints are
again SRAM data pins that the global route read 12 to 22 ps better
(wd_in[56] of the bank 1, slice 3 SRAM: +12.42 ps estimated, +1.08 ps
signed). The own session on the signed database with sign-off's SPEF reads
the worst FF hold at +5.02 ps on sign-off's endpoint.

7. Against the aim
==================

.. table:: Release 1.1 against its aim

   ================================ ============ ============ ===========
   Item                             Aim          Release 1.1  Release 1.0
   ================================ ============ ============ ===========
   hold-repair cells                at most half 3,669 (46%)  7,920
   setup at SS                      +0.40 ps     +1.08 ps     +0.40 ps
   hold at FF                       +3.39 ps     +5.02 ps     +3.39 ps
   ================================ ============ ============ ===========

What limits a further cut: 2,854 of the 3,669 cells feed SRAM inputs,
whose 50 ps hold time stands against registers clocked with the SRAMs;
the SRAM clock cannot come earlier without costing the SRAM inputs'
setup (section 4). The HB4 cell gives about 33 ps at FF, so small misses
are over-mended (the SRAM inputs' median FF hold slack at global route is
31 ps against 24 ps in release 1.0). 226 scan links across clock branches
and 372 input-port paths keep their cells; chain order after the tree and
the input ports' extra 12 ps at global route were not changed in release
1.1. The scan links' cause was read and the chain order changed after
release 1.1, in run x2 (runs/x2_scan_order_by_clock_group.rst).

Release 1.1's own clean ``make signoff`` from a fresh clone in an empty
build folder ran later as run c7 (runs/c7_release_1_1_clean.rst): SIGNOFF
PASS, every own check passing, every figure of section 6 repeated. The
DRC deck has not run on the other 326 windows.
