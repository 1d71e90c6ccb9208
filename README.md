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

<img src="runs/img/p4_placed.png" width="240" alt="Placed dawn_grf, run p3">

*Placed layout, run p4 (commit 987451c): the 4 x 4 SRAM grid at the west,
the owner maps in the control spine, the collectors and lane pins at the
east.*

## Targets and results

The table lists each target of the specification against the measured
result, with the run and commit that produced it. Runs are recorded in
runs/index.rst.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Operand latency, conflict-free SIMD8 | at most 5 cycles | 4 | bench latency, 8f135de |
| Peak throughput | 1.0 op/cycle | 1.000 | bench latency, 8f135de |
| Mixed workload, 4 collectors | at least 0.8 op/cycle | 0.832 | bench workload, 8f135de |
| Coverage | 90% of lines and branches | 99.66% and 99.49% | signoff --only coverage, 8f135de |
| Mutants | 85% of 30, 70% of 20 in control | 30/30, 18/20 | signoff --only mutants, 8f135de |
| Placed instances | about 48,000 | 49,169 placed; 56,841 cells after global route (5,395 + 807 hold buffers) | p4, 987451c; t2, fc368c6 |
| Starting utilization | 46% | 46.0% (48% placed, 50% after the tree) | p4, t2 |
| Outline | east edge 1.4 x north | core 165.834 x 232.200 um (1.40) | p4, 987451c |
| Setup at SS, placed, func | within 5% of 1,111 ps (-56 ps) | +17.96 ps | p4, 987451c |
| Setup and hold at SS and FF after global route, func | no negative slack | 0.0 ps after repair, no overflow | t2, fc368c6 |
| Setup and hold, extracted, func and shift | no negative slack | setup +8.4 ps; hold -3.6 (func SS), -5.3 (func FF), -33.3 ps (shift SS) | s2 on t1, d6f3234 |
| Detailed route, DRC, LVS | no violation | 0 router violations; drc and lvs pass | s2 on t1, d6f3234 |
| Power on the workload | reported | 87.4 mW (74.7 mW macros) | s2 on t1, d6f3234 |
| SLVT share | at most 25% | 0.1% after global route | t2, fc368c6 |
| Scan | eight chains, balanced within 5% | 8 chains of 983/984 | t2, fc368c6 |
| Clock skew at SS | reported | clk 350 to 476 ps insertion, 126 ps skew | t1, d6f3234 |
| Static IR drop | 2% of VDD per rail | 0.78% (5.5 mV) | s2 on t1, d6f3234 |
| Withdrawn fakeram7_256x256 | in no view | absent from kit copy, netlist and databases to global route; final views not built | s1 |
| Four-state reset check | no unknown control output | 6,600 checks pass | s1 |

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
the flow through global placement with the floorplan check, and
`signoff run --early` on the placed database. From a clean clone of
commit bb8d67c it passed all three steps in 15 min 7 s. Other targets:

| Target | Does |
|---|---|
| make place | kit set-up, synthesis, floorplan, power grid, placement with scan |
| make cts groute droute final | clock tree, routing, fill and GDS |
| make views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| make eco | scripted ECO on the routed database |
| make signoff | the whole sign-off run and the project's own checks |
| make model | the cycle model and the two Murphi models (needs rumur) |

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and, for make model, the Debian package rumur.
The ASAP7 platform is read from $FLOW_HOME/platforms/asap7 and copied at
run time to build/kit without the withdrawn shape.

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
| eco/ | RTL or test patches of an ECO, when one is made |
