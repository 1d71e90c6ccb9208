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

<img src="runs/img/c2_routed_small.png" width="295" alt="Routed dawn_grf, run c2">

*Routed layout of the signed database (run c2, written by make views with
flow/views.tcl and scaled to 40% with ImageMagick): the 4 x 4 SRAM grid at
the west, the owner maps in the control spine, the collectors and lane pins
at the east.*

## Targets and results

The table lists each target of the specification against the measured
result of release 1.0: commit 3253489 and its clean `make signoff`, run c5.
Run c6 built the same commit again from a fresh clone in an empty build
folder and repeated every figure below (runs/c6_release_1_0_rebuild.rst);
where run c5's record does not print a figure, it is read from run c6's
report. Runs are recorded in runs/index.rst.

| Target | Limit | Result, release 1.0 | Run |
|---|---|---|---|
| Operand latency, conflict-free SIMD8 | at most 5 cycles | 4 | c5, c6 |
| Peak throughput | 1.0 op/cycle | 1.000 | c5, c6 |
| Mixed workload, 4 collectors | at least 0.8 op/cycle | 0.832 (cycle model 0.830 on the same mix) | c5, c6; m1 |
| Coverage | 90% of lines and branches | 100% (589 of 589) and 100% (196 of 196) | c5, c6 |
| Mutants | 85% of 30, 70% of 20 in control | 30/30, 19/20 (105 survives, caught by the own check macro_clock_gate) | c5, c6 |
| Placed instances | about 48,000 | 51,628 placed; 58,790 cells and 20 macros with taps (1.22) | c5, c6 own checks |
| Starting utilization | 46% | 46.0% (50.6% in the signed database) | c5, c6 |
| Outline | east edge 1.4 x north, die at most 39,372 um2 | die 167.94 x 234.36 um (39,358 um2), core 165.78 x 232.20 um (1.401) | c5, c6 |
| Setup at SS, placed, func | within 5% of 1,111 ps (-56 ps) | +56.66 ps | t3, 21e3cbd |
| Setup and hold at SS and FF after global route, func | no negative slack | setup -1.8 ps (one endpoint), FF hold -0.1 ps after repair, no overflow | c5, c6 |
| Setup and hold, extracted, func and shift, SS TT FF | no negative slack | setup +0.40 ps (func, SS); hold func +14.49 (SS), +9.45 (TT), +3.39 ps (FF), shift +7.57 (SS), +8.03 (TT), +3.39 ps (FF) | c5, c6 |
| Detailed route, DRC, LVS | no violation | 0 router violations; routing, drc (82 of 408 windows) and lvs pass | c5, c6 |
| Slew and capacitance | 0.32 ns, Liberty limits | 0 over: worst 0.237 ns at SS, 0.231 ns at FF; 16.01 fF against 23.04 | c5, c6 |
| Clock-pin slew | at most 60 ps at TT | 39.0 ps; port skew of clk 48.2 ps in func at SS (limit 55.6) | c5, c6 |
| Power on the workload | reported | 87.62 mW at TT (macros 74.78 mW, estimated; leakage 2.66 mW) | c5, c6 |
| Static IR drop | 2% of VDD per rail | VDD 0.74% (5.16 mV), VSS 0.58% (4.04 mV) | c5, c6 |
| SLVT share | at most 25% | 0.2% (79 of 51,628 cells) | c5, c6 own checks |
| Scan | eight chains, balanced within 5% | 8 chains of 983/984, shift simulation passes on the final netlist | c5, c6 own checks |
| Clock skew and insertion at SS | reported | clk 397.6 to 486.6 ps (89.0 ps), rp_clk 429.5 to 432.3 ps | c6 own checks |
| Hold-repair cells | reported | 7,920 (15.3% of the cells), 5,635 of them at SRAM inputs | c6, h1 |
| Withdrawn fakeram7_256x256 | in no view, refused by the kit set-up | absent from all 106 views and databases; kit.sh refuses it in LEF and Liberty | c5, c6 own checks; k1, e9f8d7b |
| Four-state reset check | no unknown control output | 6,600 checks pass | c5, c6 own checks |
| Macro clock gating (section 6.3) | clock only in reset and on access | 800 cycles, 591 busy and 5,385 idle macro cycles pass | c5, c6 own checks |

## Status

**Closed: release 1.0.** One `make signoff THREADS=12 JOBS=12` from a
fresh clone of commit 3253489 in an empty build folder (run c5, 1 h 48
min) gave SIGNOFF PASS: 30 passed, rebuilt and record among them, with
frozen, antenna, levels and faults not applicable, in both modes at SS,
TT and FF; every own check of `make checks` passed. Run c6 did the same
again on a new machine and repeated every figure (2 h 34 min, sharing the
machine). Its figures: setup +0.40 ps at SS (wb_entry_valid[2] to a bank 1
SRAM's wd_in[6]), hold +3.39 ps at FF (op_slot[0] to an entry's
slot_q[0]), port skew of clk 48.2 ps at SS against 55.6, clock pin slew
39.0 ps against 60, worst data slew 0.237 ns against 0.32, 87.62 mW on the
workload, IR drop 0.74% of VDD, die 39,358 um2 against at most 39,372
(runs/c5_clean_make_signoff.rst, runs/c6_release_1_0_rebuild.rst).
signoff/pending is empty.

The project's own OpenSTA reading of the signed database now equals
sign-off's (+3.39 ps on op_slot[0] at FF): the +6.82 ps read before came
from a session that left out the RVT Liberty of the ECO's swapped cells,
so every path through them went untimed (runs/h1_hold_repair_at_causes.rst,
section 3). The view SPEF and sign-off's own extraction give the same
slack at every endpoint.

**Open.**

* From commit 3b7058e the flow repairs hold with the kit's HB delay cells
  and keeps the shift pass's extra 5 ps for the clk/rp_clk crossings
  alone. On release 1.0's placement its global-route database holds 3,669
  hold-repair cells against 7,920 (46%), with setup +0.71 ps at SS on the
  global-route estimate against -1.74 ps (runs/h1_hold_repair_at_causes.rst).
  No database of this flow has been routed or signed off yet.
* The buffer ECO's scratch route (commits f21ecb3, 4e4fdfa) is not
  sign-off clean. Run e6 took run e5's buffered database of release 1.0
  on through the swap ECO, the views and a whole sign-off: SIGNOFF FAIL,
  with routing failing on two corner-spacing violations (M3, M4) between
  the buffered net and two held nets, which the scratch router had not
  reported, and rebuilt failing as it must on the changed views; slack,
  DRC deck and record passed (runs/e6_buffer_eco_signoff.rst). No release
  holds such wires: the stage finds no net over its 320 ps threshold and
  passes the final database on.
* Both margins of release 1.0 are thin. The SS setup path into an SRAM's
  wd_in reads 29 ps better at global route than signed, as the SRAM
  inputs do on average by 8 ps; the FF hold path is op_slot[0], whose
  hold moves with the register that the port budgets refer to
  (runs/h1_hold_repair_at_causes.rst, section 3).
* The release bars (`--release`) were not run on the builds of runs c5
  and c6.

Known weaknesses, each written down where it was found:

* Control mutant 105 of the sign-off draw (grf_bank_arb.sv:182, the bank
  clock enable in reset) survives, because it changes only the macro
  clocks, which the ports do not show. The own check macro_clock_gate
  catches it on the RTL (tests/cases/macro_clock_gate_always_on.sv).
* The cycle model now follows the RTL edge for edge on the workload run's
  stream (0.830 against 0.826 on the testbench's mix, run m1), but no
  other bench run has been replayed on it.
* The sign-off DRC deck ran on 82 of the die's 408 windows, drawn at
  random (runs s5, s7).
* Release 1.0's shift-mode hold pass after the tree uses a 15 ps margin
  and adds 2,131 buffers (970 at SRAM inputs, 897 on scan links), on
  paths whose worst hold before that pass was -0.0 ps (run h1).
* Review row R23 (a core reset racing a register-port read) has no test;
  the fix holds by construction (doc/design_review.rst).
* Power and IR drop rest on the SRAMs' typical-only views and are
  estimates, as sign-off notes.

## Release 1.0

Release 1.0 is commit 3253489 and its clean `make signoff` run c5
(runs/c5_clean_make_signoff.rst): one `make signoff THREADS=12 JOBS=12`
from a fresh clone in an empty build folder, SIGNOFF PASS with 30 passed
and every own check passing. Its figures are those of run c5 (setup
+0.40 ps at SS, hold +3.39 ps at FF, 87.62 mW, 7,920 hold-repair cells),
and the views committed at 3253489 are the ones that run c5's rebuilt
check found equal to its own (written by run c4's build of the same flow,
commit c793e7f). Run c6 built the same commit again from a fresh clone in
an empty folder, with the same command, and repeated run c5's figures
(runs/c6_release_1_0_rebuild.rst).

It hands over the routed block: build/eco/dawn_grf.odb and its GDS, the
views under views/ (LEF, Liberty at SS, TT and FF, SDC of func and shift,
netlists, SPEF), the memory map (doc/memory_map.rst) and the kit set-up
script (flow/kit.sh). The release commit stays buildable:
`git checkout 3253489 && make signoff THREADS=12 JOBS=12`. The commits
after it that change the flow are f21ecb3 and 4e4fdfa (the buffer ECO's
detailed route in a scratch session, which finds nothing to buffer on
this database, so the signed database is unchanged: `make signoff` at
5b32f71 in run c5's folder gave the same figures) and, from 3b7058e on,
the hold repair of release 1.1 (see Status). Release 1.0 was first declared at commit 8923b07 (run c3);
3253489 adds run g1's slew repair and run c4's views, and supersedes it.

Time: `make signoff` from a clean checkout took 1 h 48 min here with
twelve threads and nothing else on the machine (run c5; detailed route
4,067 s, 28.4 GB), 2 h 34 min for run c6, which shared the machine
with other runs (detailed route 5,342 s), and 6 h 41 min for run c3 at
commit 8923b07, whose detailed route shared the machine. A clean `make signoff` of 1ff3aa1 on
a slower machine, not one of this project's runs, was reported at
4 h 50 min with SIGNOFF PASS and run c5's figures (detailed route
11,942 s at 27.6 GB). Plan for two to five hours and 28 GB of memory.

## RTL freeze

The RTL was frozen at commit 79d88a4. One change followed, with its
reason written in the commit: commit 4385844 (review row R23, a core
reset racing a register-port read). The outline that the specification's
46% starting utilization gives at that size is fixed with it. Run p4
recorded it as die 167.994 x 234.360 um and core 165.834 x 232.200 um; the
layout of the signed database is one site narrower, die 167.940 x
234.360 um and core 165.780 x 232.200 um (east edge 1.40 times the north
edge), which the locked goal of at most 39,372 um2 admits. A later RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Use

The test command, also run by CI (.ci/run), is:

    make ci

It runs `signoff run signoff/dawn_grf.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with the floorplan check,
`signoff run --early` on the placed database, and the own checks that
read the RTL alone (four_state, macro_clock_gate) with the kit set-up's
refusal test (tests/kit_refusal.sh) and the ECO wire comparison's self-test
(tests/def_wire_diff.sh). From a fresh clone of commit 3253489, with an
empty HOME and `THREADS=3 JOBS=3` in the environment, `.ci/run` passed all
four steps in 633 s while run c5's placement shared the machine.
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
| make model | the cycle model and the two Murphi models (needs rumur); model/cycle/replay.sh compares the model with a traced bench run edge for edge |

From a clean checkout `make signoff` remakes every stage: 1 h 48 min to
6 h 41 min so far with twelve threads, most of it in the detailed route
(28 GB at most); see the Release 1.0 section for the runs.

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and, for make model, the Debian package rumur.
The ASAP7 platform is read from PLATFORM_DIR (by default
/opt/orfs/flow/platforms/asap7) and copied at run time to build/kit by
flow/kit.sh, which refuses a platform whose copied files name the withdrawn
fakeram7_256x256 (doc/integration.rst, section 11). The RVT views that the
ECO may use are copied apart to build/kit_eco.

Sign-off reads build/eco/dawn_grf.odb and its GDS. Its open items stand
in signoff/pending, and runs/signoff.csv holds the figures of run s7 that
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
| doc/ | specification, interface, integration notes, memory map, design review, models |
| runs/ | the run table and the record of each run |
| views/ | the generated hand-off LEF, Liberty per corner and SDC per mode, written by make views (equal on runs t4 and c2) |
