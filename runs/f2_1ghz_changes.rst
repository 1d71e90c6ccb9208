.. ----------------------------------------------------------------------------
.. f2_1ghz_changes.rst  Changes for the 1 GHz grade, judged before routing
.. ----------------------------------------------------------------------------

============================================================
Runs f2 to f4: the 1 GHz changes, placed and at global route
============================================================

1. The runs
===========

Each run built its commit from a fresh clone in an empty build folder
through the global route with THREADS=8, and was judged as run f1 was
(runs/f1_1ghz_baseline.rst): flow/judge.sh, six one-corner sessions, and
flow/slack_classes.tcl at SS in mode func. "Placed" is the clock-tree
database on placement estimates.

.. table:: Runs and what each adds

   ===== ========= ============================================================
   Run   Commit    Change against the run before
   ===== ========= ============================================================
   f1    e4f08c5   release 1.1's flow and RTL against the 1 GHz constraints
   f2    2191e23   reset inputs timed from the ideal edge (929f3e7); port
                   budgets referred to the register that sign-off's SS
                   session chooses; hold repair leaves the input port nets
                   untouched
   f3    92723e8   hold cells of least delay at each miss; the write-back
                   pool's registered bank request; the outline fixed at its
                   RTL-freeze size; a 7 ps setup allowance at the SRAM
                   clock pins at global route
   f4    0ac2b0a   the shift passes held to the functional setup budget and
                   repeated after global route; global route from 9024d80
                   (section 5)
   ===== ========= ============================================================

2. Run f2, the flow at its causes
=================================

Three causes of run f1 lay in the flow and the constraints, not in the
RTL:

* The reset inputs were counted from the reference register's clock
  arrival (about 430 ps at SS) against a bound that leaves out the
  synchronizer's own clock latency. They are now counted from the ideal
  edge, as the bound is. Sign-off accepts this (its sdc, constrained and
  exceptions checks passed on run c7's layout with the change, and it
  notes that rst_n and rp_rst_n are timed by their bound alone), and
  rst_n recovery reads +371 ps at global route in place of -81.6 ps.
* With SS and FF loaded, the flow chose the register nearest both corners'
  mean clock arrival as the port budgets' reference, 15 ps from the one
  that sign-off's SS session chooses, so every input path read 15 ps
  better in the flow. flow/scenes.tcl now chooses it at SS alone.
* Hold repair put its cells on the net between an input port and its
  input buffer, which every path from the port shares (213 ports, 218
  HB4xp67 in run f1). The port nets are held untouched during repair.

.. table:: Run f2 against run f1, SS setup by class (ps)

   ===================== ========== ========== ========== ==========
   Class                 f1 placed  f2 placed  f1 groute  f2 groute
   ===================== ========== ========== ========== ==========
   SRAM data             -51.30     -1.65      -28.45     -1.72
   SRAM address, enables 0.00       0.00       +1.86      +16.60
   bank gate enables     +5.68      +5.68      +20.74     +33.27
   other gate enables    -100.76    +1.31      -10.59     +0.55
   recovery              -72.62     +365       -81.58     +371
   input ports           -78.96     +2.89      -85.96     -0.17
   register to register  +2.24      +2.24      -2.77      -0.93
   ===================== ========== ========== ========== ==========

At global route, run f2 read -1.72 ps of setup at SS (TNS -4.0 ps), hold
+8.58 ps at FF in func, and 4,002 hold cells (3,768 HB4xp67). Shift hold
still missed at global route, -0.73 ps at FF and -8.91 ps at SS, on
regs_read_data[17] into rp_rdata[17]: the functional repair at global
route had taken 48 ps of clock-to-output off that flop (119 ps on the
placement estimate, 71 ps on the global routes), and no shift pass
followed it. At the clock tree, FF hold read -2.15 ps on wb_mask[5] into
u_wb.entry_mask[37], which the global-route repair mended: with the port
nets held, the stock repair found no other place for those cells.

3. Run f3, the hold cells and the write-back pool
=================================================

repair_timing -hold takes one cell for the whole run, HB4xp67, which
gives 35 ps at FF and 84 to 117 ps at SS. flow/scenes.tcl now mends each
miss with the cell of least delay that covers it (BUFx2, then HB1xp67 to
HB4xp67, by their Liberty delay at the load), at the SRAM pin itself for
an SRAM input, behind the input buffer for an input port, and within the
setup slack through the pin. The write-back pool presents a registered
request per bank (doc/spec.rst, sections 2.4 and 3).

At the clock tree, run f3 has 1,465 hold cells against run f2's 3,236,
no SRAM input under 111 ps of setup at SS (run f1: 1,032 under 111 ps and
258 failing), and a design area of 19,123 um2 against 19,230 um2. The
functional pass itself ended at 0.0 ps of setup at SS, yet the judge read
-21.55 ps (TNS -301.4 ps) on wb_valid into disp_error. The shift pass,
which sees only the shift period's setup slack, had placed 96 cells and
enlarged 42 on input paths. Commit 0ac2b0a has each functional pass write
the setup slack of every pin within 150 ps, and holds the shift pass's
cells to it; on run f3's clock-tree database that pass then leaves the
functional setup at -0.26 ps (two endpoints, TNS -0.4 ps) with every
shift hold miss mended.

Run f3's global route stopped in the functional hold repair:

.. code-block:: text

   repair_hold: 348 cells enlarged, 19 HB2xp67_ASAP7_75t_L, 1 HB4xp67_ASAP7_75t_L, 3 HB3xp67_ASAP7_75t_L, 19 HB1xp67_ASAP7_75t_L, 358 BUFx2_ASAP7_75t_L inserted
   [ERROR EST-0104] inconsistent parasitics state
   Error: groute.tcl, 90 EST-0104

The enlargements were made in the database alone (swapMaster), which
left the estimator's parasitics behind, and the last buffer round stopped
on them. They are now made with the timer's replace_cell.

4. The SRAM inputs after routing
================================

Every change above is judged before routing, and at release 1.1 the SRAM
inputs read 7.03 ps worse on average (stdev 14.39, worst 51.61 ps) signed
than on the global routes. flow/net_compare.tcl and flow/net_compare.py
split that loss pin by pin on run c7's global-route database against its
routed, extracted final database, which has the same netlist (all 1,328
pins compared, none left out), at 900 MHz, mode func, SS.

.. table:: Routed minus estimated setup slack of the SRAM inputs, run c7 (ps)

   ============================= ======== ======== ======== ========
   Part                          Mean     Stdev    Min      Max
   ============================= ======== ======== ======== ========
   worst slack                   -7.03    14.39    -51.61   +36.51
   clock share at the macro      -7.30    4.73     -        -
   register to driver input      -2.59    12.74    -        -
   driver cell delay             +2.15    2.24     -        -
   wire delay, driver to pin     +0.26    4.70     -        -
   ============================= ======== ======== ======== ========

The SRAM nets themselves hold: 9.95 fF of wire estimated against 9.47 fF
extracted, the guides' layers and lengths within 2% of the routed wire on
every layer, no detours, and about 1.8 um of M4 stub and 1.2 vias at each
of the macros' M4 pins, which face east into the channels. The loss is in
the clock. The three column clock trunks on M5 over the channels
(sram_column_clock0 to 2) are estimated at 33.5 fF and extract at 18 to
21 fF, and the 320 clock nets under the tree's double-spacing rule extract
at 0.73 of their estimate, which charges the spacing nothing. The SRAMs
are therefore clocked about 7.3 ps later in the estimate, relative to the
registers that feed them, than after routing (bank 0 about 12 ps, bank 3,
whose trunk went on M7, about 1 ps).

OpenROAD gives no capacitance per class of net, so global route now
times the SRAM clock pins with 7 ps of setup uncertainty on top of the
constraints' (flow/sram_clock.tcl, flow only). On run c7's layout that
moves the class mean to -0.03 ps; the pin-by-pin spread of 14.4 ps stays.
Run f4's global route includes it. Whether it holds after routing is read
once a 1 GHz layout is routed; flow/judge.tcl does not apply it.

5. Run f4
=========

Run f4 built commit 0ac2b0a from a fresh clone through the clock tree.
Its global route stopped as run f3's did, and the fix came in two steps:
replace_cell in place of the database swap did not help, and the repair
on the global routes now adds a second cell behind a hold cell instead of
enlarging it (9024d80). Run f4's global route, its shift pass and the
judge were then run with the scripts of 9024d80 on run f4's clock-tree
database, whose stage those commits do not change
(/var/cache/dawn_grf/f4_groute.sh in the run's folder, not committed).

.. table:: Run f4 against runs f1 and f2, SS setup by class (ps)

   ===================== ========== ========== ========== ========== ========== ==========
   Class                 f1 placed  f2 placed  f4 placed  f1 groute  f2 groute  f4 groute
   ===================== ========== ========== ========== ========== ========== ==========
   SRAM data             -51.30     -1.65      none <111  -28.45     -1.72      none <111
   SRAM address, enables 0.00       0.00       +6.78      +1.86      +16.60     +7.72
   bank gate enables     +5.68      +5.68      +8.94      +20.74     +33.27     none <111
   other gate enables    -100.76    +1.31      +1.60      -10.59     +0.55      -0.24
   output ports          +15.35     +15.35     +31.35     +29.85     +26.60     +37.61
   recovery              -72.62     +365       none <111  -81.58     +371       none <111
   input ports           -78.96     +2.89      -0.26      -85.96     -0.17      +5.03
   register to register  +2.24      +2.24      +0.67      -2.77      -0.93      +1.08
   ===================== ========== ========== ========== ========== ========== ==========

"none <111" means that no endpoint of the class has less than 111 ps.
The judge sessions of run f4 at global route:

.. table:: Worst slack at global route, one mode and corner a session (ps)

   ====== ====== ======= ========= ========= ========= ============================================
   Mode   Corner Check   f1        f2        f4        Worst path of f4
   ====== ====== ======= ========= ========= ========= ============================================
   func   SS     setup   -85.96    -1.72     -0.24     slot_q[1] to u_op_front.g_entry[2] gate ENA
   func   SS     hold    +26.35    +22.40    +28.81    capture_q[55] to opnd_src1[55]
   func   TT     setup   +36.67    +118.20   +122.25   the core reset synchronizer to disp_ready
   func   FF     hold    +6.89     +8.58     +8.41     entry_data[79] to wd_in[15], bank 3 slice 2
   shift  SS     hold    -8.93     -8.91     +22.26    regs_read_data[7] to rp_rdata[7]
   shift  TT     hold    -2.72     -2.75     +17.67    search_order[1] to search_shift[1] SI
   shift  FF     hold    -0.63     -0.73     +8.41     as func FF
   ====== ====== ======= ========= ========= ========= ============================================

Run f4 has 2,464 hold-repair cells against run f1's 3,727 (1,789 BUFx2,
322 HB1xp67, 108 HB2xp67, 157 HB3xp67 and 88 HB4xp67, 179.8 um2 against
380.3 um2): 1,107 at SRAM pins (3,093), 1,033 at input ports (413), 142 on
scan links and 182 across clock branches. Input ports take more cells
than before, since a cell behind the input buffer serves fewer paths than
one on the port's net. The design area is 19,123 um2 at the clock tree
and 19,223 um2 at global route, with 679,151 um of wire and no overflow.

Read against the 900 MHz constraints (the same session with the 900 MHz
SDC), run f4's global route has a single endpoint under 111 ps at SS, a
gate enable at +110.76 ps.

The checks added here were each seen to fail once on a bad input:
flow/slack_classes.tcl stops on a missing database, read_setup_budget on
an unread line, tests/hazard_mutants.sh on a planted fault that changes
nothing, and flow/net_compare.py on a missing file and a short line.

Against the aim for the grade, placed timing at SS is -0.26 ps, within
-50 ps, global route reads -0.24 ps of setup at SS, and no hold misses at
FF in either mode, so detailed routing may start. Not run yet: detailed
routing, the ECO and sign-off at either grade on this flow, and so the
correlation of the SRAM inputs after routing with the 7 ps allowance.
