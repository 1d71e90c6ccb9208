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

The frozen RTL has been taken to GDS (run t3), mended by the metal-free
ECO, and the whole sign-off has run on it in both modes at SS, TT and FF
(run s4, commit a326625, build of that commit). Its verdict is SIGNOFF
OPEN, not signed off: every check passes except one, which stands in
signoff/pending.

* electrical: 6 pins over the 0.32 ns slew limit at SS, at most 0.337 ns,
  on long nets of placement repair buffers. A buffer, and so a new
  detailed route, is needed. The metal-free ECO cannot change a driver's
  size.

Setup is met by 0.09 ps at SS and hold by 1.9 ps at FF. The project's own
checks all passed on the same database and views. Power (87.60 mW) is the
workload's at TT in mode func, and the IR drop is fed at the block's own
M9 supply pins, as written in signoff/dawn_grf.toml.

The LEF abstract, the Liberty of each corner and the SDC of each mode
of that build are committed under views/, and sign-off's rebuilt check
compares them with the ones just built. A whole run on the same build
at commit 9513368 then gave SIGNOFF OPEN with 29 checks passed, rebuilt
and record (against runs/signoff.csv) among them, and electrical open.

The build was made stage by stage in one folder while the scripts
landed, and the content checksums of every stage's sources in it equal
those of commit a326625. One `make signoff` from an empty build folder,
about three and a half hours, has not been run.

Known weaknesses, each written down where it was found:

* Two control mutants survive (grf_wb.sv:232, write order only, and
  grf_bank_arb.sv:182, the bank clock enable in reset, power only).
* Lines 174 and 175 of grf_alloc.sv are not covered.
* The cycle model still gives first priority to every eligible write-back
  while the write buffer is full. The RTL and the Murphi model give it to
  the oldest entry alone (doc/models.rst).
* The sign-off DRC deck ran on 82 of the die's 408 windows, drawn at
  random (runs s3 and s4).
* Run t3's shift-mode hold pass after the tree used a 15 ps margin and
  added 2,131 buffers, mostly on scan links, and its input hold margin at
  global route did not cover the wb_slot paths, which the ECO then had to
  mend from the clock side (runs/t3_frozen_rtl_route.rst). Neither script
  has been changed since, so that the committed flow remakes the signed
  database.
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
| Coverage | 90% of lines and branches | 99.66% and 99.49% | s4, a326625 |
| Mutants | 85% of 30, 70% of 20 in control | 30/30, 18/20 | s4, a326625 |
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
the flow through global placement with the floorplan check, and
`signoff run --early` on the placed database. From a clean clone of
commit 3b99007, with an empty HOME, it passed all three steps in
13 min 42 s. Other targets:

| Target | Does |
|---|---|
| make place | kit set-up, synthesis, floorplan, power grid, placement with scan |
| make cts groute droute final | clock tree (and a shift-mode hold pass), routing, fill, extraction and GDS |
| make eco | metal-free ECO on the routed database (threshold-voltage swaps), the signed database and its GDS |
| make views | from the ECO database: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, layout picture |
| make checks | the project's own checks on the signed database and views |
| make signoff | the whole sign-off run and then make checks |
| make model | the cycle model and the two Murphi models (needs rumur) |

From a clean checkout `make signoff` remakes every stage. On this
machine with eight threads, detailed routing took 7,941 s and 25.7 GB
(run t3), the other stages together about 45 minutes, and the whole
sign-off run 16 to 19 minutes at -j 10 (runs s3 and s4).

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
