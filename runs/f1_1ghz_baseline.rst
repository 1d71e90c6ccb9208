.. ----------------------------------------------------------------------------
.. f1_1ghz_baseline.rst  Release 1.1's flow against the 1 GHz constraints
.. ----------------------------------------------------------------------------

======================================================
Run f1: the 1 GHz baseline, placed and at global route
======================================================

1. The run
==========

Run f1 built commit e4f08c5 from a fresh clone in an empty build folder,
through the global route, with THREADS=8. The RTL is release 1.1's, with
the scan chains stitched by clock group (57f9822). Every stage and
synthesis (ABC at 1,000 ps) closed against constraints/dawn_grf_1g_func.sdc
and dawn_grf_1g_shift.sdc, which differ from the 900 MHz grade's in the clk
period alone. Synthesis, floorplan and placement took 12 minutes, the clock
tree 925 s from the start and the global route 1,835 s.

The stages were judged as in run h1: flow/judge.sh runs six OpenROAD
sessions, one mode and one corner each, as sign-off reads them, and
flow/slack_classes.tcl (new) sorts every setup and recovery endpoint under
111 ps at SS, mode func, into classes by its pin and the start of its
worst path. "Placed" below is the clock-tree database timed on placement
estimates, with the tree, scan flops, clock gates, OCV and uncertainty.

2. Failing endpoints by class
=============================

The table gives the endpoints under 111 ps, the failing ones, and the WNS
and TNS of each class at SS in mode func, one corner a session.

.. table:: Setup and recovery by class at SS, run f1

   ===================== ======= ======= ======== ========= ======= ======= ======== =========
   Class                 Placed                             Global route
   --------------------- ---------------------------------- ----------------------------------
   \                     <111    Failing WNS ps   TNS ps    <111    Failing WNS ps   TNS ps
   ===================== ======= ======= ======== ========= ======= ======= ======== =========
   SRAM data             857     258     -51.30   -4,747.4  870     52      -28.45   -551.3
   SRAM address, enables 159     0       0.00     0.0       156     0       +1.86    0.0
   bank gate enables     16      0       +5.68    0.0       12      0       +20.74   0.0
   other gate enables    73      47      -100.76  -1,872.3  72      7       -10.59   -46.7
   output ports          7       0       +15.35   0.0       4       0       +29.85   0.0
   recovery              2       2       -72.62   -135.0    2       2       -81.58   -152.9
   input ports           56      21      -78.96   -826.2    86      20      -85.96   -416.4
   register to register  147     0       +2.24    0.0       174     1       -2.77    -2.8
   ===================== ======= ======= ======== ========= ======= ======= ======== =========

The worst paths of each class at global route:

.. code-block:: text

   sram_data     -28.45 ps  u_wb.g_first[2].g_second[3].g_pair.first_older -> bank 0 slice 3 SRAM wd_in[3]
   sram_control   +1.86 ps  u_wb.fresh[0] -> bank 1 slice 0 SRAM addr_in[5]
   gate_enable   -10.59 ps  wb_valid -> g_slice[0].u_slice.g_entry[0].g_lane[0].u_clock_gate.u_icg/ENA
   recovery      -81.58 ps  rst_n -> u_core_reset_sync.u_stage2/SETN
   input_port    -85.96 ps  disp_regs[6] -> u_alloc.dispatch_regs[6]/D
   register       -2.77 ps  u_wb.check_slot[2] -> u_wb.g_first[3].g_second[5].g_pair.same_pair/D

Each class that the plan expected short at 1 GHz, read against the reports:

* SRAM inputs. Refuted in part. Setup repair at 1 GHz keeps the address,
  chip and write enables and the bank clock-gate enables passing at both
  stages (+1.86 ps and +20.74 ps at global route). The data pins remain:
  52 fail at global route, all from the write-back pool's age pick
  (first_older) through the data select to wd_in.
* Inputs into clock-gate enables. Confirmed at the clock tree (-100.76 ps,
  47 endpoints), but the cause is not the enable's logic. opnd_ready
  carries two HB4xp67 hold cells ahead of its input buffer, 161 ps at SS,
  and every path from the port goes through them. 213 input ports carry
  218 hold cells on that shared stretch (HB4xp67 alone).
* rst_n recovery. Confirmed (-72.6 and -81.6 ps), with a cause other than
  the plan's. The synchronizer sits 2.7 um from the rst_n pin, and the
  input buffer and wire take 27 ps. The rest of the arrival is the input
  delay of 611.1 ps counted from the reference register's clock arrival
  (about 430 ps at SS), against a bound of one period that ignores the
  synchronizer's own clock latency. Commit 929f3e7 counts the reset
  inputs from the ideal edge (section 4).
* rel_ready behind the reset. Refuted before routing: rel_ready reads
  +40.53 ps and disp_ready +29.85 ps at global route. The plan's -24 ps is
  a sign-off figure scaled from 900 MHz and is read again after routing.
* Not on the plan's list: input ports into registers (-85.96 ps). The
  path from disp_regs[6] carries an HB4xp67 of 64 ps on the port's stretch
  and another of 215 ps (a weak cell on a long wire) in front of the flop.

3. Hold, both modes
===================

The six judge sessions at global route:

.. table:: Worst slack at global route, run f1, one mode and corner a session

   ====== ====== ======= ========== ===================================================
   Mode   Corner Check   Slack ps   Worst path
   ====== ====== ======= ========== ===================================================
   func   SS     setup   -85.96     disp_regs[6] to u_alloc.dispatch_regs[6]
   func   SS     hold    +26.35     capture_q[41] to opnd_src0[41]
   func   TT     setup   +36.67     rst_n recovery at the core reset synchronizer
   func   FF     hold    +6.89      entry_data[225] to wd_in[33], bank 3 slice 1 SRAM
   shift  SS     hold    -8.93      regs_read_data[17] to rp_rdata[17]
   shift  TT     hold    -2.72      the same
   shift  FF     hold    -0.63      the same
   ====== ====== ======= ========== ===================================================

The hold census counts 3,727 hold-repair cells (3,719 of them HB4xp67):
3,093 at SRAM pins, 413 at input ports, 104 on scan links and 117 across
clock branches. The design area is 19,206 um2 at the clock tree and
19,327 um2 at global route (50%), with 47,588 instances, no overflow and
678,362 um of global-route wire.

4. What follows
===============

The flow's own two-corner session (SS and FF loaded) read -71.1 ps at the
clock tree where the one-corner sessions read -100.76 ps. On the opnd_ready
path the two sessions chose different reference registers for the port
budgets, free_map[102] at 443.85 ps in the SS session and
u_op_front.wb_entry_part[8] at 428.74 ps in the two-corner one, 15 ps
apart, so the flow's repair aims at a different figure than sign-off
reads.

Against the aim for the grade, placed timing is 50.8 ps beyond -50 ps,
and global route reads -85.96 ps of setup at SS and -0.63 ps of shift hold
at FF, so detailed routing was not started. The changes are made at these
causes, in this order: the reset inputs counted from the ideal edge
(929f3e7), hold repair with the smallest cell that meets each miss and off
the ports' shared stretch, the registered bank request of the write-back
pool for the SRAM data, and the flow timing its port budgets as sign-off
does.
