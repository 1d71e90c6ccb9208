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

<img src="runs/img/t3_routed.png" width="320" alt="Routed dawn_grf, run t3">

*Routed layout, run t3 (routing of commit 21e3cbd): the 4 x 4 SRAM grid
at the west, the owner maps in the control spine, the collectors and lane
pins at the east.*

## Status

The frozen RTL has been taken to GDS and through the whole sign-off in
both modes at SS, TT and FF. One `make signoff` from a clean checkout of
commit 3191c2e, in an empty build folder, remade every stage in 3 h 36 min
(run c1). Its detailed route is byte for byte that of run t3, and its
verdict is the one of run s4, SIGNOFF OPEN, not signed off: 28 checks
pass, rebuilt (the committed views) and record (runs/signoff.csv) among
them, and one stands in signoff/pending.

* electrical: 6 pins over the 0.32 ns slew limit at SS, at most 0.337 ns
  (place4801/A), on one net where an INVx1 drives 100 um of wire to four
  placement repair buffers. A buffer, and so a new detailed route, is
  needed. The metal-free ECO cannot change a driver's size.

Setup is met by 0.09 ps at SS and hold by 1.9 ps at FF (run s4, equal in
run c1). Power (87.60 mW) is the workload's at TT in mode func, and the IR
drop is fed at the block's own M9 supply pins, as written in
signoff/dawn_grf.toml. The project's own checks all passed on the c1
build, after commit edc6fea made make checks build the final-stage GDS
that one of them reads (runs/c1_clean_make_signoff.rst).

The flow has changed since the signed build, so the figures of this
README come from the build of commit 3191c2e (stage scripts of a326625)
unless a row says otherwise. Commit 517de7e repairs slews at global route
with a 40% margin, which covers the ratio between the estimate and the
extraction on the failing net, and gives the wb_slot inputs 40 ps more
hold margin. Commit 88bb9c7 adds a buffer ECO on the routed database
ahead of the swaps, for a slew miss that an SLVT driver cannot mend. A
clean build of 517de7e is being routed. Until it lands, its results are
not claimed.

Known weaknesses, each written down where it was found:

* Control mutant 105 of the sign-off draw (grf_bank_arb.sv:182, the bank
  clock enable in reset) survives, because it changes only the macro
  clocks, which the ports do not show. The own check macro_clock_gate
  catches it on the RTL (tests/cases/macro_clock_gate_always_on.sv).
* The buffer ECO's detailed route re-routes the whole block: tried once
  on run t3's database, it was stopped eight minutes into the first pass
  at 19 GB. It has not yet run to its end.
* The cycle model stays above the RTL on the mixed workload (0.878
  against 0.832 with four collectors), and with decision D7 it no longer
  gains from a fifth or sixth collector (doc/models.rst).
* The sign-off DRC deck ran on 82 of the die's 408 windows, drawn at
  random (runs s3, s4 and c1).
* Run t3's shift-mode hold pass after the tree used a 15 ps margin and
  added 2,131 buffers, mostly on scan links (runs/t3_frozen_rtl_route.rst).
  The script has not been changed.
* The capture-side swaps brought the write-back slot registers' clocks
  49.0 ps ahead of the mean at SS, against the port skew limit of 55.6 ps,
  and left 1.9 ps of hold at FF (run s4).

## Targets and results

The table lists each target of the specification against the measured
result, with the run and commit that produced it. Runs are recorded in
runs/index.rst.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Operand latency, conflict-free SIMD8 | at most 5 cycles | 4 | s4, a326625 |
| Peak throughput | 1.0 op/cycle | 1.000 | s4, a326625 |
| Mixed workload, 4 collectors | at least 0.8 op/cycle | 0.832 | s4, a326625 |
| Coverage | 90% of lines and branches | 100.0% and 100.0% | b1, edc6fea |
| Mutants | 85% of 30, 70% of 20 in control | 30/30, 19/20 (105 survives, caught by the own check macro_clock_gate) | b1, edc6fea |
| Placed instances | about 48,000 | 49,091 placed; 58,509 cells and 20 macros signed (1.22) | t3, s4, a326625 |
| Starting utilization | 46% | 46.0% (50.5% in the signed database) | s4, a326625 |
| Outline | east edge 1.4 x north | core 165.78 x 232.20 um (1.401) | s4, a326625 |
| Setup at SS, placed, func | within 5% of 1,111 ps (-56 ps) | +56.66 ps | t3, 21e3cbd |
| Setup and hold at SS and FF after global route, func | no negative slack | 0.0 ps after repair, no overflow | t3, 21e3cbd |
| Setup and hold, extracted, func and shift, SS TT FF | no negative slack | setup +0.09 ps (SS); hold +5.4 (SS), +4.1 (TT), +1.9 ps (FF) | s4, a326625 |
| Detailed route, DRC, LVS | no violation | 0 router violations; routing, drc (82 of 408 windows) and lvs pass | t3, s4, a326625 |
| Slew and capacitance | 0.32 ns, Liberty limits | 6 pins over 0.32 ns at SS (0.337 ns), open | s4, a326625 |
| Clock-pin slew | at most 60 ps at TT | 38.7 ps; port skew 49.0 ps (limit 55.6) | s4, a326625 |
| Power on the workload | reported | 87.60 mW at TT | s4, a326625 |
| Static IR drop | 2% of VDD per rail | VDD 0.74% (5.16 mV), VSS 0.58% | s4, a326625 |
| SLVT share | at most 25% | 0.2% (86 cells; 432 RVT from the ECO) | s4 own checks, a326625 |
| Scan | eight chains, balanced within 5% | 8 chains of 983/984, shift simulation passes on the final netlist | s4 own checks, a326625 |
| Clock skew and insertion at SS | reported | clk 358.5 to 461.6 ps (103.1 ps), rp_clk 429.4 to 432.3 ps | s4 own checks, a326625 |
| Withdrawn fakeram7_256x256 | in no view | absent from all 106 views and databases | s4 own checks, a326625 |
| Four-state reset check | no unknown control output | 6,600 checks pass | s4 own checks, a326625 |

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
commit f82cba9, with an empty HOME, it passed all four steps in 899 s.
Other targets:

| Target | Does |
|---|---|
| make place | kit set-up, synthesis, floorplan, power grid, placement with scan |
| make cts groute droute final | clock tree (and a shift-mode hold pass), routing, fill, extraction and GDS |
| make eco_buffer | buffer ECO on the routed database for a slew miss that an SLVT driver cannot mend, with its own detailed route and extraction; passes the final database on when nothing needs a buffer |
| make eco | metal-free ECO (threshold-voltage swaps) on the buffer ECO's database, the signed database and its GDS |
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
in signoff/pending, and runs/signoff.csv holds the figures of run s4 that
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
| views/ | the generated hand-off LEF, Liberty per corner and SDC per mode of run s4 |
