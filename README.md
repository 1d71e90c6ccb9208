# Dawn-GRF

Dawn-GRF is the general register file and thread allocator of one GPU
execution unit. It holds 1,024 granules of 256 bits (one SIMD8 register
each) in four banks and serves 16 thread slots: a dispatcher binds a
thread to a slot and the block allocates a contiguous run of granules,
decoded operations read up to three 256-bit sources through operand
collectors to the eight 32-bit lanes, the lanes write results back with a
lane mask, and a release frees the run. The block is implemented flat in
ASAP7 on the new SRAM release at 900 MHz (SS, 0.63 V, 100 C): each bank is
rebanked on four fakeram_256x64 macros, with one fakeram7_64x28 owner map
per bank, 20 macros in all.

<img src="runs/img/t4_routed.png" width="320" alt="Routed dawn_grf, run t4">

*Routed layout, run t4 (clean build of commit 517de7e): the 4 x 4 SRAM grid
at the west, the owner maps in the control spine, the collectors and lane
pins at the east.*

## Status

The frozen RTL has been taken to GDS and through the whole sign-off in
both modes at SS, TT and FF. The signed database is the clean build of
commit 517de7e (run t4), and the whole sign-off ran on it at commit
c7c89f4 (run s5), whose stage sources are the same. Its verdict is
SIGNOFF OPEN, not signed off: 28 checks pass, rebuilt (the views
committed under views/) among them, and one stood in signoff/pending:

* electrical (mended since, see below): 3 pins over the 0.32 ns slew limit at FF, by at most
  0.09 ps (_64812_/A1, 0.320091 ns). All three are loads of net5363, a
  BUFx5 driving 78 loads that the ECO had already made SLVT. At SS they
  read 0.313 ns. The net needs its loads split by a buffer, and any
  buffer costs a new detailed route of the whole block (2 h 19 min).

Commit 4372691 answers the item without a new route: the swap ECO moves
the LVT loads of such a wire-bound net to RVT, whose input pins carry 4 to
5% less capacitance. On a clean rebuild of the flow (run c2, the stages up
to the detailed route equal to run t4's), it swapped 35 of net5363's 78
loads and brought the net's worst pin from 320.09 to 316.88 ps in the
flow's own timing, with no slew left over the limit and setup and hold
met at SS and FF (runs/c2_rvt_load_swaps.rst). Sign-off's electrical
and slack checks on that build at commit 4829221 (run e1) passed every
slew and capacitance item in both modes at SS, TT and FF (worst slew
0.3169 ns at FF, 0.3101 ns at SS), with setup +0.78 ps and hold +4.0 ps,
so the electrical row was taken out of signoff/pending, which is now
empty. Still open: the whole sign-off has not run on the c2 build, and
its views have not been made; views/ holds run t4's, which the rebuilt
check would now fail on. Until that run, the last whole verdict is run
s5's below.

Setup is met by 0.78 ps at SS and hold by 4.0 ps at FF. Power (87.62 mW)
is the workload's at TT in mode func, and the IR drop (0.74%) is fed at
the block's own M9 supply pins, as written in signoff/dawn_grf.toml.
runs/signoff.csv holds the figures of run s5 for the record check. A
second whole run on the same build at commit d163018 gave SIGNOFF OPEN
with 29 passed, rebuilt and record among them, and the same open item.
The project's own checks all passed on the t4 build and its views.

Run t4 repaired slews at global route with a 40% margin in place of 20%,
after the six pins at SS of runs s4 and c1 (0.337 ns, one net of an
INVx1) had been traced to a global-route estimate 36% below the
extraction (runs/t4_slew_margin_route.rst). It also gave the wb_slot
inputs 40 ps more hold margin at global route. Those six pins now pass,
and the fast corner shows the three above instead.

One `make signoff` from a clean checkout of commit 3191c2e, in an empty
build folder, remade every stage of the earlier flow in 3 h 36 min (run
c1). Its detailed route was byte for byte that of run t3, and its
verdict was that of run s4 (SIGNOFF OPEN, 28 passed, electrical open),
with rebuilt and record passed (runs/c1_clean_make_signoff.rst). Run t4
was also built from a clean clone, with `make groute` and then `make
signoff`, whose sign-off was stopped after the views to commit them
first.

Known weaknesses, each written down where it was found:

* The setup slack at SS is 0.78 ps and the port skew of clk in mode func
  at SS 49.8 ps against the limit of 55.6 ps (run s5). The capture-side
  swaps of the ECO bring some port registers' clocks early.
* The buffer ECO declines a net of more than 16 loads or under 100 ps of
  setup slack, which left net5363 to the swaps (run t4); it judged slews
  at SS alone until commit da0edab, which adds FF. Its detailed route
  re-routes the whole block: tried once on run t3's database, it was
  stopped eight minutes into the first pass at 19 GB, and it has not yet
  run to its end.
* Control mutant 105 of the sign-off draw (grf_bank_arb.sv:182, the bank
  clock enable in reset) survives, because it changes only the macro
  clocks, which the ports do not show. The own check macro_clock_gate
  catches it on the RTL (tests/cases/macro_clock_gate_always_on.sv).
* The cycle model stays above the RTL on the mixed workload (0.878
  against 0.832 with four collectors), and with decision D7 it no longer
  gains from a fifth or sixth collector (doc/models.rst).
* The sign-off DRC deck ran on 82 of the die's 408 windows, drawn at
  random (runs s4, c1 and s5).
* The shift-mode hold pass after the tree uses a 15 ps margin and adds
  2,131 buffers, mostly on scan links (runs t3 and t4). The script has
  not been changed.

## Targets and results

The table lists each target of the specification against the measured
result, with the run and commit that produced it. Runs are recorded in
runs/index.rst.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Operand latency, conflict-free SIMD8 | at most 5 cycles | 4 | s5, c7c89f4 |
| Peak throughput | 1.0 op/cycle | 1.000 | s5, c7c89f4 |
| Mixed workload, 4 collectors | at least 0.8 op/cycle | 0.832 | s5, c7c89f4 |
| Coverage | 90% of lines and branches | 100.0% and 100.0% | b1, edc6fea; s5, c7c89f4 |
| Mutants | 85% of 30, 70% of 20 in control | 30/30, 19/20 (105 survives, caught by the own check macro_clock_gate) | b1, edc6fea; s5, c7c89f4 |
| Placed instances | about 48,000 | 49,091 placed; 58,788 cells and 20 macros signed (1.22) | t4 own checks, 517de7e |
| Starting utilization | 46% | 46.0% (50.6% in the signed database) | t4 own checks, 517de7e |
| Outline | east edge 1.4 x north | core 165.78 x 232.20 um (1.401) | t4 own checks, 517de7e |
| Setup at SS, placed, func | within 5% of 1,111 ps (-56 ps) | +56.66 ps | t3, 21e3cbd |
| Setup and hold at SS and FF after global route, func | no negative slack | setup -2.0 ps (one endpoint), FF hold -0.1 ps after repair, no overflow | t4, 517de7e |
| Setup and hold, extracted, func and shift, SS TT FF | no negative slack | setup +0.78 ps (SS); hold +8.6 (SS), +7.8 (TT), +4.0 ps (FF) | s5, c7c89f4 |
| Detailed route, DRC, LVS | no violation | 0 router violations; routing, drc (82 of 408 windows) and lvs pass | t4, s5, c7c89f4 |
| Slew and capacitance | 0.32 ns, Liberty limits | 0 over: worst 0.3169 ns at FF, 0.3101 ns at SS; 16.31 fF against 23.04 (3 pins at 0.320091 ns at FF in run s5) | e1 on c2, 4829221 |
| Clock-pin slew | at most 60 ps at TT | 38.6 ps; port skew of clk 49.8 ps in func at SS (limit 55.6) | s5, c7c89f4 |
| Power on the workload | reported | 87.62 mW at TT | s5, c7c89f4 |
| Static IR drop | 2% of VDD per rail | VDD 0.74% (5.16 mV), VSS 0.58% | s5, c7c89f4 |
| SLVT share | at most 25% | 0.2% (81 of 51,626 cells) | t4 own checks, 517de7e |
| Scan | eight chains, balanced within 5% | 8 chains of 983/984, shift simulation passes on the final netlist | t4 own checks, 517de7e |
| Clock skew and insertion at SS | reported | clk 398.0 to 487.7 ps (89.6 ps), rp_clk 429.5 to 432.4 ps | t4 own checks, 517de7e |
| Withdrawn fakeram7_256x256 | in no view | absent from all 106 views and databases | t4 own checks, 517de7e |
| Four-state reset check | no unknown control output | 6,600 checks pass | t4 own checks, 517de7e |
| Macro clock gating (section 6.3) | clock only in reset and on access | 800 cycles, 591 busy and 5,385 idle macro cycles pass | t4 own checks, 97cc922 |

## RTL freeze

The RTL was frozen at commit 79d88a4. One change followed, with its
reason written in the commit: commit 4385844 (review row R23, a core
reset racing a register-port read). The outline that the specification's
46% starting utilization gives at that size is fixed with it: die
167.994 x 234.360 um, core 165.834 x 232.200 um (east edge 1.40 times the
north edge), placed at 48% (run p4). A later RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Use

The test command, also run by CI (.ci/run), is:

    make ci

It runs `signoff run signoff/dawn_grf.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan check,
`signoff run --early` on the placed database, and the own checks that
read the RTL alone (four_state, macro_clock_gate). From a clean clone of
commit e39b420, with an empty HOME, it passed all four steps in 1,128 s,
while a build of the flow through placement and clock tree shared the
machine (899 s alone, commit f82cba9).
Other targets:

| Target | Does |
|---|---|
| make place | kit set-up, synthesis, floorplan, power grid, placement with scan |
| make cts groute droute final | clock tree (and a shift-mode hold pass), routing, fill, extraction and GDS |
| make eco_buffer | buffer ECO on the routed database for a slew miss that an SLVT driver cannot mend, with its own detailed route and extraction; passes the final database on when nothing needs a buffer |
| make eco | metal-free ECO (threshold-voltage swaps for setup, hold and slew, including RVT loads on a wire-bound slew net) on the buffer ECO's database, the signed database and its GDS |
| make views | from the ECO database: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, layout picture |
| make checks | the project's own checks on the signed database and views |
| make signoff | the whole sign-off run and then make checks |
| make model | the cycle model and the two Murphi models (needs rumur) |

From a clean checkout `make signoff` remakes every stage. On this
machine with eight threads it took 3 h 36 min for commit 3191c2e (run
c1): detailed routing 8,436 s and 26.9 GB, the sign-off run 27 minutes,
and the other stages about 45 minutes, with other runs sharing the
machine (a second route during the last 40 minutes).

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and, for make model, the Debian package rumur.
The ASAP7 platform is read from $FLOW_HOME/platforms/asap7 and copied at
run time to build/kit without the withdrawn shape. The RVT views that the
ECO may use are copied apart to build/kit_eco.

Sign-off reads build/eco/dawn_grf.odb and its GDS. Its open items stand
in signoff/pending, and runs/signoff.csv holds the figures of run s5 that
its record check compares against.

## Contents

| Folder | Holds |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| models/ | simulation models of the two SRAM macros |
| tb/ | the self-checking testbench, reference model and test plan |
| model/ | the cycle-level throughput model and the Murphi models |
| constraints/ | SDC for the modes func and shift |
| flow/ | one Tcl script per flow stage, and the kit set-up |
| checks/ | the project's own checks of targets that signoff does not measure |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, memory map, design review, models |
| runs/ | the run table and the record of each run |
| views/ | the generated hand-off LEF, Liberty per corner and SDC per mode of run t4 |
