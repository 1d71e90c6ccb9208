.. ----------------------------------------------------------------------------
.. integration.rst  Placing, connecting, timing and testing dawn_grf
.. ----------------------------------------------------------------------------

=========================================
Dawn-GRF integration notes
=========================================

1. Design
=========

``dawn_grf`` is delivered as one hard block for each execution unit. It is
implemented flat in ASAP7 on the new SRAM release, with 16 fakeram_256x64
bank macros and 4 fakeram7_64x28 owner maps inside, and it closes at
900 MHz at SS (0.63 V, 100 C); the same layout is also signed off at 1 GHz
(section 12). Its ports, protocols and registers are
given in the Dawn-GRF interface specification, and its implementation in
the Dawn-GRF block specification. These notes give what the top level needs
to place, connect, time and test it.

These notes describe release 1.4, commit 035d0d5, whose RTL is that of
b9cffcd. Commit b9cffcd mends the fault of release 1.3 given in row H3 of
the Dawn-GRF design review, section 5. A dispatch now waits while a
release of its own slot is registered, also while operations or
write-backs of that slot hold the release back, so a release presented at
an edge before the one that raises disp_ready is always decided first.
Only a release of another slot, held back by operations or write-backs of
that slot, can be decided after the grant (Dawn-GRF interface
specification, section 4). The flow, outline, pins, floorplan, limits,
uncertainties, derates and port budgets are those of release 1.3. Run c13
built b9cffcd from synthesis to the signed database and wrote the views of
both speed grades, which are committed at 3ba5027. The same netlist and
layout are signed off twice: at 900 MHz (level dawn_grf) and at 1 GHz
(level dawn_grf_1g). Sign-off of run c13's build with ``--record`` gave
SIGNOFF PASS at both levels with 29 checks passed at each, and every own
check of ``make checks`` passed on that build (runs/c13_release_1_4.rst).
The release bars passed on the same build at both levels with no
sign-off item open (run r9). The sustained operand rate with lanes
that hold is below the specification's 0.8 (section 10), which the locked
bench does not measure. Release 1.3, the predecessor, is commit e314af4
with the same flow (run c12). The README's Release 1.4 section lists what
changed against it. Figures are run c13's at 900 MHz unless another run or
the 1 GHz grade is named, and section 12 gives the 1 GHz grade.

The hand-off views are made by ``make views`` from the signed database
(build/eco/dawn_grf.odb). Those committed under views/ at 3ba5027 were
written by run c13's build, and its sign-off found the build's own views
equal to them at both levels. The LEF is unchanged since release 1.2. The
two grades share the LEF, the GDS, the netlists and the SPEF, and their
Liberty files and SDC differ in the clk period alone. Release 1.3's views
are those of e314af4. The views are listed below.

.. table:: Hand-off views

   ======================== ======================================================
   File                     Contents
   ======================== ======================================================
   dawn_grf.lef             abstract with outline, pins and obstructions
   dawn_grf_SS.lib          timing model at SS, mode func
   dawn_grf_TT.lib          timing model at TT, mode func
   dawn_grf_FF.lib          timing model at FF, mode func
   dawn_grf_func.sdc        constraints of mode func as resolved on the block
   dawn_grf_shift.sdc       constraints of mode shift as resolved on the block
   dawn_grf_1g_SS.lib       timing model of the 1 GHz grade at SS, mode func
   dawn_grf_1g_TT.lib       timing model of the 1 GHz grade at TT, mode func
   dawn_grf_1g_FF.lib       timing model of the 1 GHz grade at FF, mode func
   dawn_grf_1g_func.sdc     constraints of mode func at 1 GHz as resolved
   dawn_grf_1g_shift.sdc    constraints of mode shift of the 1 GHz grade
   dawn_grf.gds             layout, the SRAMs as empty cells
   dawn_grf.v               netlist without fill and tap cells
   dawn_grf_power.v         netlist with supplies and tap cells
   dawn_grf_SS.spef         parasitics, also written as the TT and FF files
   ======================== ======================================================

The netlist and the layout use the LVT and SLVT cells of the kit and the
RVT cells that the ECO swapped in, so the top must read the RVT views of
the ASAP7 library as well. The platform has no layout for either SRAM, and
both stay empty cells in the GDS.

2. Outline
==========

The block is a rectangle with its origin at the lower left corner. Every
coordinate in these notes is in um from that origin, as in the LEF. The
outline figures are listed below (build/floorplan/floorplan.log and the
LEF, run c13, as in release 1.3).

.. table:: Outline

   ============================== =========================================
   Item                           Value
   ============================== =========================================
   die                            167.940 x 234.360 um
   core                           165.780 x 232.200 um, from (1.080, 1.080)
   east edge over north edge      1.401 (core)
   die area                       39,358.4 um2
   signal layers                  M1 to M7
   supply layers                  M1, M2, M5 to M9, pins on M9
   obstruction                    M1 to M9 and the Vt layers, whole outline
   ============================== =========================================

The outline recorded at RTL freeze (run p4) is 167.994 x 234.360 um with a
core 165.834 um wide. The floorplan script derives the core width from the
synthesized cell area at every build, and the synthesis of the frozen RTL
gives a core one site (0.054 um) narrower. The layout is the one to
use. Both are within the specification's die-area goal of 39,372 um2.

The abstract is drawn for an unrotated placement, with the east edge
against the lanes, whose 390 ps budgets assume that the two abut. The abstract obstructs every layer
from M1 to M9 over the whole outline, so the top routes no wire across the
block and reaches each pin at its edge. Inside, the 4 by 4 SRAM grid takes
the west of the block (x 1.080 to 94.960) and the slice logic the east. The
control spine (y 101.08 to 133.28) holds the owner maps and the control
logic.

3. Pins
=======

3.1 Sides and layers
--------------------

The block has 1,213 signal pins and two supply nets. Each pin is a shape at
the die edge, 0.084 um deep on M4 and M5 and 0.070 um deep on M6 and M7.
Pins alternate between the two layers of their edge, one pin on each in
turn. The pins by edge are listed below, read from the committed LEF.

.. table:: Pins by edge

   ======= ============================================= ======= ======== ====================== ==========================
   Edge    Signals                                       Pins    Layers   Span along the edge    Pitch on one layer
   ======= ============================================= ======= ======== ====================== ==========================
   north   dispatch, release, rst_n, clk, decoded        61      M5, M7   x 95.964 to 165.852    2.30 to 2.37 um
           operation
   east    operands, write-back, lane control            1,058   M4, M6   y 2.064 to 232.284     0.320 to 0.384 um in a
                                                                                                 lane
   west    register port, rp_clk, rp_rst_n               77      M4, M6   y 102.060 to 132.300   0.77 to 0.83 um
   south   scan_in, scan_out, scan_en                    17      M5       x 95.964 to 165.852    4.368 um
   ======= ============================================= ======= ======== ====================== ==========================

On the north edge the pins run from west to east in the order disp_valid,
disp_ready, disp_slot, disp_width, disp_regs, disp_error, rel_valid,
rel_ready, rel_slot, rst_n, clk, op_valid, op_ready, op_slot, op_tag,
op_src_en, op_src0, op_src1 and op_src2, each bus from its highest bit down.
clk is on M5 at x 123.900 and rst_n on M7 at x 122.768. On the west edge
they run from north to south as rp_clk (M4, y 132.300), rp_rst_n, rp_req,
rp_ack, rp_write, rp_addr, rp_wdata and rp_rdata. On the south edge each
chain's scan_in and scan_out sit side by side from chain 0 at the west to
chain 7 at the east, with scan_en between chains 3 and 4 at x 130.908.

3.2 East edge
-------------

The east edge follows the lanes' pin order. It is lane-major from north to
south, and each lane segment holds its 32 bits of opnd_src0, opnd_src1,
opnd_src2 and wb_data, each from its highest bit down, and then its
wb_mask bit. Lane i carries bits 32i+31 to 32i of each bus. The two lanes
of slice j lie beside stripe j, and the shared control pins lie beside the
spine between lanes 3 and 4. The segments are listed below with the centre
of their first and last pin (committed LEF).

.. table:: East-edge segments, north to south

   ========== ========== ===================================================== =========== ===========
   Segment    Beside     Pins, north to south                                  First y     Last y
   ========== ========== ===================================================== =========== ===========
   lane 0     stripe 0   opnd_src0[31:0], opnd_src1[31:0], opnd_src2[31:0],    232.284     208.380
                         wb_data[31:0], wb_mask[0]
   lane 1     stripe 0   the same buses, bits 63:32, then wb_mask[1]           208.208     184.272
   lane 2     stripe 1   bits 95:64, then wb_mask[2]                           182.268     158.364
   lane 3     stripe 1   bits 127:96, then wb_mask[3]                          158.160     134.288
   control    spine      opnd_valid, opnd_ready, opnd_tag[5:0],                132.300     102.096
                         opnd_part[1:0], opnd_error, wb_valid, wb_ready,
                         wb_slot[3:0], wb_reg[6:0], wb_part[1:0]
   lane 4     stripe 2   bits 159:128, then wb_mask[4]                         100.092     76.188
   lane 5     stripe 2   bits 191:160, then wb_mask[5]                         75.984      52.112
   lane 6     stripe 3   bits 223:192, then wb_mask[6]                         50.076      26.172
   lane 7     stripe 3   bits 255:224, then wb_mask[7]                         26.000      2.064
   ========== ========== ===================================================== =========== ===========

Every lane segment holds 129 pins. The layers restart at the north end of
each stripe and of the spine on M4, so the even lanes and the control group
begin on M4 and the odd lanes on M6.

The sides, the lane order and the layers are those of the Dawn-GRF block
specification, section 10.3, but the spacing differs. The plan packs the
east pins at 0.192 um, which takes 49.5 um for the two lanes of a stripe
and 5.0 um for the control pins. The layout spreads each stripe's 258 pins
evenly over the stripe less 1 um at each end (48.0 um, 0.187 um on average
and 0.320 to 0.384 um between pins of one layer after snapping to the
tracks), and the 26 control pins over 30.2 um of the spine. The east edge
has 1,058 signals, where the specification gives about 1,080.

4. Power
========

4.1 Supply pins and grid
------------------------

The block has one supply domain, VDD and VSS, with no power switch. Its
supply pins are full-height stripes on M9, listed below from the committed
LEF.

.. table:: Supply pins

   ======= ======= ========= =========== ================================= ======================
   Net     Layer   Stripes   Width       West edge of stripe k             Extent in y
   ======= ======= ========= =========== ================================= ======================
   VSS     M9      11        1.600 um    4.28 + 16k um, k = 0 to 10        1.071 to 233.289 um
   VDD     M9      10        1.600 um    7.48 + 16k um, k = 0 to 9         1.071 to 233.289 um
   ======= ======= ========= =========== ================================= ======================

The grid inside the block is made by flow/pdn.tcl and is listed below. The
macros' M4 supply pins are joined to the M5 straps.

.. table:: Block grid

   ======= ===================== =========== ===========
   Layer   Use                   Width       Pitch
   ======= ===================== =========== ===========
   M1, M2  rails on the rows     0.018 um    row
   M5      straps                0.120 um    5.40 um
   M6      straps                0.288 um    5.40 um
   M7      straps                0.544 um    10.80 um
   M8      mesh                  1.600 um    16.00 um
   M9      mesh and pins         1.600 um    16.00 um
   ======= ===================== =========== ===========

The top's grid must meet every M9 stripe along its length, either with M9
straps laid on the stripes or from the Pad layer through V9. Because the
abstract obstructs M9 over the whole outline, a top-level M9 strap over the
block must lie exactly on a block stripe. A placement whose x offset keeps
the top's own 16 um M9 pitch on the stripes lets the top's straps run
straight across. The stripes stop 1.071 um short of the north and south
edges, so they cannot be joined at the edge alone.

4.2 Static IR drop
------------------

The specification limits the static IR drop to 2% of VDD on each rail,
from the top's supply to the cells. The drops of the top and of the block
add, so the top must keep its own drop to the block's M9 pins within what
the block leaves. Sign-off fed the block at its own M9 pins, at TT in mode
func with the workload's activity, and with every fakeram_256x64 at 3 mW
and every fakeram7_64x28 at 0.5 mW on top of their Liberty power. Each
rail was held ideal over all of its M9 pin shapes. The shares are listed
below for run c13 at 900 MHz, and section 12 gives 1 GHz. At the TT
supply of 0.70 V, 2% is 14.0 mV.

.. table:: IR-drop budget per rail

   ======= ======= ================== ========================== ===============================
   Rail    Limit   Block (run c13)    Left to the top            Worst point in the block
   ======= ======= ================== ========================== ===============================
   VDD     2%      0.73% (5.11 mV)    1.27% (8.89 mV at 0.70 V)  bank 0, slice 0 SRAM,
                                                                 (9.44, 212.448)
   VSS     2%      0.76% (5.34 mV)    1.24% (8.66 mV at 0.70 V)  clk tree buffer
                                                                 clkbuf_2_2_0_clk, (75.654, 155.52)
   ======= ======= ================== ========================== ===============================

The block's figures hold for the analysed load and with every M9 stripe
fed. Release 1.3 read 0.73% and 0.57% (run c12), with the worst VSS
point at the bank 3, slice 0 SRAM. The SRAM power in them is an estimate
(section 6.5).

4.3 Power on the workload
-------------------------

Power is that of the testbench's sustained workload in mode func at TT,
over 10,665 ns of activity from a simulation without cell delays, so
glitch power is left out. The SRAM part holds the specified 3 mW and
0.5 mW per macro (50.0 mW in all) on top of the SRAM Liberty power, and it
is an estimate. The figures of run c13 at 900 MHz are listed below, and
section 12 gives 1 GHz. Release 1.3 gave 87.25 mW (run c12).

.. table:: Power on the workload, run c13

   ============================== ============
   Group                          Power
   ============================== ============
   SRAM macros                    74.19 mW
   combinational cells            5.51 mW
   clock network                  3.88 mW
   sequential cells               3.42 mW
   total                          87.00 mW
   ============================== ============

Leakage is 2.65 mW of the total (release 1.3: 2.66 mW, run c12).

5. Clocks
=========

5.1 Clock pins
--------------

The block has two clocks. They are asynchronous in mode func, and in mode
shift the tester drives both in phase from one source. The clock pins are
listed below. The pin capacitance is that of the committed SS model.

.. table:: Clock pins

   ======== ================= ======================= ===================== ==============
   Clock    Pin               func                    shift                 Capacitance
   ======== ================= ======================= ===================== ==============
   clk      north, M5,        1.111 ns (900 MHz),     10 ns                 25.4 fF
            x 123.900         1.000 ns at 1 GHz
   rp_clk   west, M4,         10 ns, asynchronous     10 ns, in phase       4.8 fF
            y 132.300         to clk                  with clk
   ======== ================= ======================= ===================== ==============

The largest data input capacitance is 6.6 fF (wb_mask[0]).

5.2 Insertion delay and skew
----------------------------

The timing model carries the block's clock insertion as minimum and
maximum clock-tree arcs on each clock pin, listed below for a rising edge
(the committed views). They were written without a driver on the clock pin
(section 6.2).

.. table:: Clock-tree arcs of the timing model, rising edge

   ======= ================ ================ ================ ================
   Corner  clk min          clk max          rp_clk min       rp_clk max
   ======= ================ ================ ================ ================
   SS      299.9 ps         417.0 ps         338.1 ps         357.5 ps
   TT      225.8 ps         322.5 ps         250.7 ps         264.1 ps
   FF      184.0 ps         267.8 ps         199.2 ps         210.2 ps
   ======= ================ ================ ================ ================

The own check checks/clock_report.tcl measures the latest arrival at every
register with the SDC's BUFx4 driver on the clock pin, so its figures
differ from the arcs above. They are listed below for run c13's signed
database, which the two grades share.

.. table:: Clock arrival at the registers

   ======== ======= =========== ========== ========== ========== ==========
   Clock    Corner  Registers   Earliest   Mean       Latest     Skew
   ======== ======= =========== ========== ========== ========== ==========
   clk      SS      7,971       377.0 ps   417.0 ps   475.8 ps   98.8 ps
   clk      FF      7,971       234.4 ps   254.1 ps   296.2 ps   61.8 ps
   rp_clk   SS      57          378.7 ps   387.6 ps   390.5 ps   11.8 ps
   rp_clk   FF      57          220.5 ps   226.1 ps   227.8 ps   7.3 ps
   ======== ======= =========== ========== ========== ========== ==========

The clock reaches the SRAM clock pins at 368.2 to 420.4 ps at SS and 214.8
to 249.0 ps at FF. The clk skew at the registers at SS is smaller than
release 1.3's 108.9 ps (run c12) and larger than release 1.2's 82.6 ps
(run c9). Neither change was traced to its cause.

Every port budget is counted from the mean clock arrival at the registers
on port paths, 2,681 of them on clk and 54 on rp_clk in mode func. The SDC
names that arrival by a reference pin, chosen afresh in each session from
the clock arrivals at its corner. In the committed SDC of mode func (SS)
it is ``free_map[894]$_DFF_P_/CLK`` for clk and
``rp_request_wdata[3]$_DFF_P_/CLK`` for rp_clk, in both grades' SDC.
Sign-off measured the mean and the port skew, the largest distance of a
port register from the mean, as listed below (run c13, mode func, with
the SDC's BUFx4 driver, the same at both grades).

.. table:: Clock arrival at the port registers, run c13

   ======= ============= ============= ============= =============
   Corner  clk mean      clk skew      rp_clk mean   rp_clk skew
   ======= ============= ============= ============= =============
   SS      388.1 ps      25.3 ps       362.4 ps      5.7 ps
   TT      291.1 ps      19.7 ps       267.3 ps      4.1 ps
   FF      237.1 ps      17.5 ps       211.9 ps      3.8 ps
   ======= ============= ============= ============= =============

Sign-off limits the port skew to 5% of the clock period, which is 55.6 ps
for clk at 900 MHz and 50.0 ps at 1 GHz. The port register farthest from
the mean is g_slice[3].u_slice.write_entry[16], 25.3 ps late at SS
(release 1.3: 30.4 ps, run c12). The worst clock-pin slew is 28.7 ps at
TT, against 60 ps (release 1.3: 34.1 ps, run c12). To keep
the budgets, the top must balance the registers of the lanes, the
dispatcher and the register-port master against the block's clk or rp_clk
pin plus the mean above.

6. Timing model and constraints
===============================

6.1 Corners
-----------

The timing model covers mode func at the three corners listed below. Mode
shift is given by its SDC alone.

.. table:: Corners of the timing model

   ======== ========= ============= ================== ==========================
   Corner   Supply    Temperature   File               Cell Liberty
   ======== ========= ============= ================== ==========================
   SS       0.63 V    100 C         dawn_grf_SS.lib    ASAP7 LVT, SLVT, RVT at SS
   TT       0.70 V    25 C          dawn_grf_TT.lib    ASAP7 LVT, SLVT, RVT at TT
   FF       0.77 V    0 C           dawn_grf_FF.lib    ASAP7 LVT, SLVT, RVT at FF
   ======== ========= ============= ================== ==========================

Each model holds setup and hold arcs for every data input, clock-to-output
arcs for every output, and the clock-tree arcs of section 5.2. rp_wdata[31:10]
and scan_en have no arc, because no register reads the first and the second
is held at 0 in mode func.

6.2 How the model was written
-----------------------------

flow/liberty_view.tcl writes each corner's model in an OpenROAD session of
its own, since with several corners loaded every view got the slow
clock-to-output. The session reads the signed database, that corner's cell
Liberty and the SRAM Liberty, and that corner's SPEF. It then reads the
func SDC with its set_driving_cell line removed, because
write_timing_model would otherwise add the clock pin's driver into every
arc, and runs write_timing_model. The derates and the 4 fF port loads of
the SDC stay in. The three SPEF files come from one extraction, because the
kit has one set of extraction rules. flow/sdc_view.tcl writes each mode's
SDC from the SS libraries and SPEF, so that the port delays carry their
reference pins, and flow/views.tcl writes the LEF, the netlists and the
SPEF.

6.3 Constraints
---------------

The port budgets are those of the Dawn-GRF interface specification,
section 2. Sign-off assumes a BUFx4_ASAP7_75t_L driving every input and
4 fF on every port, with 5% OCV on cells and nets. In mode func scan_en is
held at 0. The exceptions that the top must keep when it times the block
flat are listed below.

.. table:: Timing exceptions of the block

   ================================= ========================================= ===================================
   Paths                             Constraint                                Reason
   ================================= ========================================= ===================================
   between clk and rp_clk, func      max delay of one clk period, no hold      levels and held data of the
                                     check                                     register-port handshake cross
                                                                               through two-stage synchronizers
   from rst_n                        max delay of one clk period, no removal   released through its own
                                     check                                     synchronizer
   from rp_rst_n                     max delay of one rp_clk period, no        released through its own
                                     removal check                             synchronizer
   ================================= ========================================= ===================================

In mode shift the two clocks are timed together, with no exception between
them, and every port has 40% of the 10 ns shift period.

6.4 Worst slacks
----------------

The worst slacks of release 1.4 at 900 MHz are listed below (run c13).
Section 12 gives the 1 GHz grade, where every setup figure of mode func
is 111 ps less on the same path and every hold figure is the same.

.. table:: Worst slacks, run c13, 900 MHz

   ============================ =========== ===========================================================
   Check                        Slack       Path
   ============================ =========== ===========================================================
   setup, func, SS              +113.04 ps  collector_pending[3] to addr_in[0] of the bank 3, slice 0
                                            SRAM
   setup at a register, SS      +114.04 ps  u_regs.access_addr[0] to regs_read_data[4]
   setup at a clock gate, SS    +130.10 ps  u_op_front.g_entry[0].slot_q[0] to the enable of
                                            u_op_front.g_entry[2].u_clock_gate
   input setup, func, SS        +113.29 ps  wb_valid to a lane clock-gate enable in slice 0
   input hold, func, FF         +15.36 ps   rp_write to rp_request_write
   hold at a register, FF       +5.21 ps    g_slice[0].u_slice.g_collector[3].g_source[0].
                                            capture_q[61] to opnd_src0[61]
   hold at an SRAM input, FF    +11.58 ps   map_read to we_in of the owner map 2 SRAM
   hold, func, SS               +18.71 ps   scan link, regs_read_data[28] to free_map[7]
   output setup, func, SS       +147.63 ps  core reset synchronizer to disp_ready
   output hold, func, FF        +34.38 ps   output register to opnd_src2[71]
   recovery, func, SS           +474.13 ps  rst_n to the core reset synchronizer
   hold, shift, FF              +5.21 ps    the path of hold at a register, FF
   hold, shift, FF, crossing    +8.36 ps    regs_read_data[22] to rp_rdata[22]
   hold, shift, SS              +5.99 ps    regs_read_data[19] to rp_rdata[19]
   ============================ =========== ===========================================================

Every input has a minimum input delay of 0, so the top must hold each
input at the block's pin until the mean clock arrival of section 5.2. The
worst hold path of both modes runs from a collector capture register of
slice 0 to the output register of opnd_src0[61], and the worst hold from
an input is +15.36 ps (rp_write). In release 1.3 the
worst hold path started at an input (op_src2[1], +4.55 ps, run c12).

6.5 Figures on the typical-only SRAM views
------------------------------------------

The SRAM macros have a typical Liberty only, which every corner reads. The
SDC gives the SRAM cells a derate of 0.90 early and 1.10 late, twice the
cell derate. The figures that rest on these views are estimates:

* every path into or out of an SRAM, among them the worst setup of both
  grades (+113.04 ps at 900 MHz and +2.04 ps at 1 GHz, at an SRAM address
  pin) and the SRAM-input hold of section 6.4 (+11.58 ps at FF, at the
  write enable of an owner map)
* the SRAM power in the workload power and in the IR-drop analysis
* the SRAM clock arrivals of section 5.2

7. Register port
================

The register port is a four-phase level handshake synchronous to rp_clk,
at 100 MHz and asynchronous to clk (Dawn-GRF interface specification,
section 9.3). The crossing to clk is inside the block, so every register-port
pin is timed against rp_clk alone, with 4 ns outside on inputs and outputs.
The requester on the top's side must:

* drive rp_req, rp_write, rp_addr and rp_wdata from registers on rp_clk
* hold rp_write, rp_addr and rp_wdata stable from the edge that raises
  rp_req until it has seen rp_ack high
* sample rp_rdata only while rp_ack is high
* lower rp_req after rp_ack has risen, and raise no new request until it
  has seen rp_ack low

Bits 31 to 10 of rp_wdata are ignored. An access takes a few rp_clk cycles,
because both levels cross between the clocks. Stopping rp_clk while an
access is in progress was not simulated.

8. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer on its clock. No port accepts a
transfer while the logic behind it is in reset. What each reset does alone
is listed below (Dawn-GRF interface specification, section 9).

.. table:: Resets

   ========== ========== ================================================= ================================================
   Reset      Pin        Effect alone                                      End
   ========== ========== ================================================= ================================================
   rst_n      north, M7  disp_ready, rel_ready, op_ready, wb_ready and     the synchronizer releases 2 clk edges after
                         opnd_valid fall with the pin. Traffic in flight   rst_n rises, or 3 when it rises within the
                         is dropped, the thread table, ERROR and           setup time. The owner maps are then cleared in
                         OWNER_SEL are cleared and every granule is        64 cycles, and op_ready and wb_ready rise at
                         freed. The register file keeps its contents.      the 65th clk edge after the release.
                         A register-port access already acknowledged
                         completes, and one cut short is made again.
   rp_rst_n   west, M6   rp_ack falls with the pin. The clk side           the rp_clk side takes a new request once it
                         abandons an access still waiting. A write cut     has seen rp_ack low.
                         short before rp_ack rises may or may not be
                         made. The rest of the block keeps running.
   ========== ========== ================================================= ================================================

Every flip-flop other than the four synchronizer stages and the registers
that cross between clk and rp_clk resets synchronously, at the clk or
rp_clk edges while its synchronizer output is low, and the release of the
synchronizer gives at least two such edges. The crossing registers (the
held request fields and rp_rdata on the rp_clk side, their copy and the
read-data hold register on the clk side) have no reset value and load only
within the handshake, so no reset loads a bus of the other clock. The
testbench keeps both clocks running through every reset, and holds rst_n
low for two to four clk cycles and rp_rst_n for at least two rp_clk cycles.
A reset with a stopped clock was not simulated. rst_n has an input budget
of 55% of the clk period and rp_rst_n one of 4 ns.

9. Scan
=======

Full scan uses eight chains, stitched after global placement: each chain
takes the flops in west-to-east order of their clock groups (the flops
behind one clock gate), so that a link between two clock groups, which
needs more hold than one within a group, comes only where a group or a
chain ends (flow/scan_stitch.tcl, run x2).
Flip-flops are swapped to SDFH scan flops, which have only a QN output, so
every stage inverts. The chains are listed below, from
build/place/place.log of run c13 and checks/scan_shift.sh on its netlist.
The chains and their pins are those of release 1.3.

.. table:: Scan chains

   ======== =========== ============ ========= =========== =========================================
   Chain    scan_in x   scan_out x   Length    Inverts     Contents
   ======== =========== ============ ========= =========== =========================================
   0        95.964      100.332      1,003     yes         clk flip-flops
   1        104.700     109.068      1,003     yes         clk flip-flops
   2        113.436     117.804      1,003     yes         clk flip-flops
   3        122.172     126.540      1,003     yes         clk flip-flops
   4        135.276     139.644      1,003     yes         clk flip-flops
   5        144.012     148.380      1,002     no          clk flip-flops
   6        152.748     157.116      1,002     no          clk flip-flops
   7        161.484     165.852      1,002     no          clk flip-flops, scan_lockup_latch, then
                                                           the register-port flip-flops on rp_clk
   ======== =========== ============ ========= =========== =========================================

The chains hold 8,021 scan flops, as in release 1.3. The four
reset-synchronizer stages and the first stages of the two register-port
synchronizers (u_regport.u_ack_sync.stage1 and u_regs.u_request_sync.stage1)
are not scanned.

Shift runs at 100 MHz on clk and rp_clk in phase, with scan_en at 1. Every
clock gate has its test enable on scan_en, so every scan flop is clocked in
shift. scan_in, scan_en and scan_out have 40% of the 10 ns period, and
scan_out[7] counts from rp_clk. The lockup latch (DLLx1_ASAP7_75t_L) is
transparent while clk is low, so the register-port flops take the last clk
flop's data half a cycle late and hold is met across the two trees.
The shift simulation of checks/scan_shift.sh passes through every chain on
the final netlists of runs c5, c6, b0, c9, c12 and c13.

The shift-mode hold pass after the clock tree (flow/cts_shift.tcl) repairs
with the functional 10 ps margin, and the clk/rp_clk crossings get 5 ps
more as hold uncertainty between the clocks. Since release 1.2 it runs
again after global route, and it inserts a cell only where the path's setup
slack in mode func takes it. It adds 50 cells at the clock tree and 81
at global route in release 1.4 (run c13), against 20 and 109 in release
1.3 (run c12). Release 1.0's pass, at a 15 ps margin on every path, added
2,131 (run h1).

10. Known weaknesses
====================

The weaknesses known at hand-off are listed below. Each was found and
written down in the run named.

.. table:: Known weaknesses

   ================================== ================================ =============== ==============================================
   Weakness                           Figure                           Run             Note
   ================================== ================================ =============== ==============================================
   setup margin at SS, 1 GHz          +2.04 ps at an SRAM input        c13             the routed database read -7.6 ps before the
                                                                                       ECO, and its two setup swaps closed the gap.
                                                                                       The input ports have +2.29 ps and the
                                                                                       registers +3.04 ps. The same SRAM path has
                                                                                       +113.04 ps at 900 MHz. Release 1.3 had
                                                                                       +4.14 ps (run c12).
   SRAM inputs at 1 GHz               +2.04 ps at SS                   c13, c9         rest on the typical-only SRAM view. Routed and
                                                                                       global-route slack were compared pin by pin on
                                                                                       release 1.2 only, where one pin read 29.5 ps
                                                                                       worse routed (mean +4.6 ps, run c9).
   hold margin at FF                  +5.21 ps in both modes, into the c13             the worst hold from an input is +15.36 ps
                                      opnd_src0[61] output register                    (rp_write), and inputs keep a minimum delay of
                                                                                       0. Hold at FF is +8.36 ps across the clocks in
                                                                                       mode shift and +11.58 ps at an SRAM input.
                                                                                       Release 1.3 had +4.55 ps at input op_src2[1]
                                                                                       (run c12).
   hold-repair cells                  2,157, 4.6% of the instances     c13             843 at SRAM inputs, whose hold time is 50 ps,
                                                                                       and 1,002 at input ports, behind the input
                                                                                       buffers. Release 1.3 had 2,156 (run c12).
   clock skew at the registers        clk 98.8 ps at SS, port skew     c13             release 1.3 had 108.9 ps and 30.4 ps
                                      25.3 ps                                          (run c12), release 1.2 82.6 ps and 21.9 ps
                                                                                       (run c9). The port skew is within its limit of
                                                                                       50.0 ps at 1 GHz. Neither change was traced to
                                                                                       its branches.
   DRC deck coverage                  82 of the die's 408 windows,     s4 to s7, c9,   most of the block has not been through the
                                      drawn at random                  c12, c13        sign-off deck
   control mutant 105                 survives                         b1, b0, c9,     grf_bank_arb.sv:182, the bank clock enable in
                                                                       c12, c13        reset, shows only at the macro clocks. The own
                                                                                       check macro_clock_gate catches it on the RTL.
   sustained operand rate             0.755 to 0.765 op/cycle with     c12, m2, w2     measured on release 1.3 (run c12), below the
                                      lanes that hold, four collectors                 specification's 0.8 (Dawn-GRF design review,
                                                                                       row G6), as in release 1.2 (run m2).
                                                                                       tests/sustained.sh measures it over seeds 1 to
                                                                                       5. The workload run's 0.847 is the locked
                                                                                       bench's window figure. On release 1.2 its
                                                                                       lanes took 0.845 to 0.868 parts a cycle over
                                                                                       that window while the pool accepted 0.766 to
                                                                                       0.785 write-backs (run m2). Integrators whose
                                                                                       lanes hold operands while write-backs wait
                                                                                       should expect about 0.76. A pool of eight
                                                                                       entries gives 0.834 to 0.846 on release 1.3's
                                                                                       RTL (run w2). It is kept as
                                                                                       runs/w1_pool_of_eight.patch and is not laid
                                                                                       out.
   cycle model replay                 workload run only, 3, 4 and 5    m2              the model follows release 1.2's RTL edge for
                                      collectors                                       edge on the workload run's stream (0.855 on
                                                                                       average at four collectors, seeds 1 to 10). It
                                                                                       was not replayed on release 1.3 or 1.4. Two
                                                                                       and six collectors, the other bench runs and
                                                                                       runs with lanes that hold were not replayed.
   buffer ECO route                   2 corner-spacing violations at   e5, e6          routed in a scratch session with the other
                                      sign-off                                         nets held (0 violations there); sign-off's
                                                                                       routing check finds two markers between the
                                                                                       buffered net and held nets. No release holds
                                                                                       such wires.
   ================================== ================================ =============== ==============================================

The buffer ECO declines a net of more than 16 loads or under 100 ps of
setup slack. Its detailed route runs in an OpenROAD session of its own
(flow/eco_route.tcl) on the block's DEF, where every net that the ECO did
not touch is held as special wires; the touched nets' wires are copied
back into the database (flow/eco_splice.tcl) and compared with the scratch
route, and every other net with the final database, by
tests/def_wire_diff.py. On release 1.0's database one buffer routed so in
341 s (run e5), and the whole sign-off of that database then found two
corner-spacing violations on the buffered net (run e6).

11. Kit set-up
==============

11.1 Use
--------

flow/kit.sh copies the views that the flow needs from the ASAP7 platform
into a run-time kit and leaves every view of fakeram7_256x256 out. It is
the first step of ``make place``, which runs it as
``flow/kit.sh build/kit``, and every later stage reads that copy alone. Its
inputs are listed below.

.. table:: Kit set-up inputs

   ================ ======================================== ==========================================
   Input            Default                                  Use
   ================ ======================================== ==========================================
   PLATFORM_DIR     /opt/orfs/flow/platforms/asap7           platform to copy from
   first argument   build/kit                                kit folder, removed and made again
   ================ ======================================== ==========================================

The kit folder holds the files listed below.

.. table:: Kit contents

   ============ ====================================================================
   Folder       Contents
   ============ ====================================================================
   lef/         technology LEF, L and SL cell LEF, fakeram_256x64 and
                fakeram7_64x28 LEF
   lib/         LVT and SLVT cell Liberty at SS, TT and FF, decompressed, and the
                two SRAM Liberty files
   gds/         L and SL cell GDS
   openroad/    make_tracks.tcl, tapcell.tcl and setRC.tcl
   rcx/         rcx_patterns.rules
   klayout/     asap7.lyp, and asap7.lyt naming every kit LEF by absolute path
   ============ ====================================================================

The last step writes manifest.txt, the sorted list of the kit's files, and
prints ``kit: N files in <kit>``. The kit holds 45 files besides the
manifest. The manifest is written while the folder is listed, so it names
itself in some runs and not in others, and N is 45 or 46 (run k1). The
RVT views that the ECO may use are copied apart by flow/kit_eco.sh into
build/kit_eco, with the same check.

11.2 Refusal of a withdrawn shape
---------------------------------

Once the copy is made, kit.sh searches the kit for the name
fakeram7_256x256 in any file and in any file name. If it finds one, it
prints ``kit: fakeram7_256x256 found in <kit>`` on standard error, exits
with status 1 and writes no manifest, so make stops before synthesis. A
platform file that kit.sh needs and does not find also stops it, with the
error of cp.

kit.sh copies every file by name. The installed platform still holds
fakeram7_256x256 LEF, Liberty and Verilog files beside the others, and
kit.sh never takes them. The search catches the shape where it comes
inside a file that is copied, as a second macro in a LEF or a second cell
in a Liberty library.

tests/kit_refusal.sh runs kit.sh on three copies of the platform under a
temporary folder outside the repository, made of links to the files that
kit.sh reads. It passes only if kit.sh accepts the clean copy and refuses,
with its message, each copy that holds fakeram7_256x256. The cases and
their outcomes are listed below (run k1).

.. table:: Kit set-up cases, run k1

   ================================================= ===================== ===============================
   Platform copy                                     flow/kit.sh           Copy with the check removed
   ================================================= ===================== ===============================
   clean                                             accepted              accepted
   fakeram7_256x256 macro inside fakeram_256x64.lef  refused, exit 1       accepted, test fails
   fakeram7_256x256 cell inside fakeram_256x64.lib   refused, exit 1       accepted, test fails
   ================================================= ===================== ===============================

Run with a copy of kit.sh whose check was removed (through KIT_SCRIPT), the
test failed with exit status 1, as it must.

12. Speed grade at 1 GHz
========================

12.1 Level and views
--------------------

The block is binned at 1 GHz as level dawn_grf_1g, with the netlist,
layout, LEF, GDS and SPEF of the 900 MHz grade. Only the clk period
changes (1.000 ns in mode func); rp_clk stays at 10 ns, mode shift at
10 ns, and no uncertainty, derate, load or driver differs. A top that
runs the block at 1 GHz reads views/dawn_grf_1g_SS.lib, _TT.lib and
_FF.lib and views/dawn_grf_1g_func.sdc and _shift.sdc in place of the
900 MHz files. Run c13 signed the grade off on the same database as the
900 MHz grade.

12.2 Budgets, clock arrivals and port skew
------------------------------------------

The neighbours' delays at the pins do not shrink with the clock, so every
port keeps its budget in ns, and the block has what is left of the
shorter period (Dawn-GRF block specification, section 12):

.. table:: Port budgets at 1 GHz

   ============== ===================================== =============================== ====================
   Ports          Outside delay, held by the top        Left to the block at 1 GHz      At 900 MHz
   ============== ===================================== =============================== ====================
   opnd\_, wb\_   390 ps                                577 ps                          688 ps
   op\_           500 ps                                467 ps                          578 ps
   disp\_, rel\_  610 ps                                357 ps                          468 ps
   other ports    611.1 ps (55% of the 900 MHz period)  355.9 ps                        466.9 ps
   rp\_           4,000 ps at rp_clk                    5,967 ps                        5,967 ps
   ============== ===================================== =============================== ====================

The "left" column is the period less 33 ps of setup uncertainty less the
outside delay. The block's clock arrivals are those of section 5.2, the
same database. The mean at the port registers is 388.1 ps at SS, 291.1 ps
at TT and 237.1 ps at FF for clk, and every port budget counts from it
through the reference pin that the SDC names. The port skew limit is 5%
of the period, 50.0 ps at 1 GHz, and the block's port skew of clk is
25.3 ps at SS, 19.7 ps at TT and 17.5 ps at FF in mode func (run c13). The
clock-tree arcs of the 1 GHz Liberty equal those of the 900 MHz Liberty
(section 5.2).

12.3 Power at 1 GHz
-------------------

Power on the same workload (test=workload, seed 1) run with clk at
1.000 ns, in mode func at TT, over 9,740 ns of activity (run c13). The
limits scale the specified SRAM power with the clock, to 3.34 mW a
fakeram_256x64 and 0.56 mW a fakeram7_64x28.

.. table:: Power on the workload at 1 GHz, run c13

   ============================== ============ ============
   Group                          1 GHz        900 MHz
   ============================== ============ ============
   SRAM macros                    81.93 mW     74.19 mW
   combinational cells            6.03 mW      5.51 mW
   clock network                  4.29 mW      3.88 mW
   sequential cells               3.75 mW      3.42 mW
   total                          95.99 mW     87.00 mW
   ============================== ============ ============

Leakage is 2.65 mW at both clocks. The static IR drop at 1 GHz is 0.81%
of VDD (5.66 mV, at the clk tree buffer clkbuf_2_2_0_clk) and 0.85% on VSS
(5.93 mV, at the same buffer), against 2% per rail. The top has 1.19%
(8.34 mV) and 1.15% (8.07 mV) left at 0.70 V. The SRAM part is an
estimate, as at 900 MHz. Release 1.3 gave 96.27 mW, 0.81% and 0.63%
(run c12), with both worst points at SRAMs.

12.4 Worst paths at 1 GHz
-------------------------

The worst setup slack of each class of endpoint at SS in mode func, and
the worst hold at FF, from run c13's sign-off of dawn_grf_1g, are listed
below.

.. table:: Worst slack by class at 1 GHz, run c13

   ===================== ============ ==================================================================
   Class                 Slack        Path
   ===================== ============ ==================================================================
   clock-gate enables    +19.10 ps    u_op_front.g_entry[0].slot_q[0] to the enable of
                                      u_op_front.g_entry[2].u_clock_gate
   register to register  +3.04 ps     u_regs.access_addr[0] to regs_read_data[4]
   SRAM inputs           +2.04 ps     collector_pending[3] to addr_in[0] of the bank 3, slice 0 SRAM
   input ports           +2.29 ps     wb_valid to a lane clock-gate enable in slice 0
   output ports          +36.63 ps    core reset synchronizer to disp_ready
   recovery              +363.13 ps   rst_n to the core reset synchronizer
   hold, func, FF        +5.21 ps     g_slice[0].u_slice.g_collector[3].g_source[0].capture_q[61] to
                                      opnd_src0[61]
   hold, shift, FF       +5.21 ps     the same path as in mode func
   ===================== ============ ==================================================================

At TT and FF the worst setup is at disp_ready from the core reset
synchronizer (+124.56 ps and +175.95 ps), and the worst at a register is
disp_regs[4] into u_alloc.dispatch_regs_bad (+132.09 ps and +175.96 ps).
Mode shift has over 3.7 ns of setup.

12.5 Weaknesses of the 1 GHz grade
----------------------------------

* Setup at SS is +2.04 ps (run c13), at an SRAM address pin. The judge
  read -0.42 ps at global route. Before the ECO the routed database read
  -7.6 ps at 1 GHz (TNS -14.7 ps), and the ECO's two setup swaps closed
  it. Release 1.3 read -13.5 ps before its ECO (run c12). The grade has
  no margin left for a slower macro or a longer wire at the top.
* The SRAM inputs, the input ports and the registers are all within
  3.1 ps of the grade's edge, and the clock-gate enables within 20 ps.
  The SRAM figures rest on the typical-only SRAM views (section 6.5).
* On release 1.2 the global-route estimate of the SRAM inputs held on
  average (routed minus estimate +4.61 ps with the flow's 7 ps SRAM clock
  allowance), but one pin read 29.5 ps worse routed, so a change judged
  before routing can still lose a few picoseconds after it
  (runs/c9_both_grades.rst, section 5). This comparison was not made for
  release 1.3 or 1.4.
* The grade is signed off with the same bench, coverage and mutant draw
  as the 900 MHz grade; the bench runs its functional tests at the
  900 MHz period, and only the power run takes the 1 GHz clock.
