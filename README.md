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

<img src="runs/img/b0_routed.png" width="295" alt="Routed dawn_grf, run b0">

*Routed layout of release 1.1's signed database (written by make views
with flow/views.tcl in run b0; run c7's clean build wrote the same picture): the 4 x 4 SRAM grid at the west, the owner
maps in the control spine, the collectors and lane pins at the east.*

## Targets and results

The table lists each target of the specification against the measured
results of both releases. Release 1.1 is commit c516df7 and its clean
`make signoff`, run c7, whose figures equal those of run b0's build of the
same flow (see Release 1.1); release 1.0 is commit 3253489
and its clean `make signoff`, run c5, whose figures run c6 repeated
(runs/c6_release_1_0_rebuild.rst). Where run c5's record does not print a
figure, it is read from run c6's report. Runs are recorded in
runs/index.rst; run h1 sets the two releases side by side.

| Target | Limit | Release 1.1 (c7, b0; c516df7) | Release 1.0 (c5, c6; 3253489) |
|---|---|---|---|
| Operand latency, conflict-free SIMD8 | at most 5 cycles | 4 | 4 |
| Peak throughput | 1.0 op/cycle | 1.000 | 1.000 |
| Mixed workload, 4 collectors | at least 0.8 op/cycle | 0.832 | 0.832 (cycle model 0.830 on the same mix, m1) |
| Coverage | 90% of lines and branches | 100% (589 of 589) and 100% (196 of 196) | the same |
| Mutants | 85% of 30, 70% of 20 in control | 30/30, 19/20 (105 survives, caught by the own check macro_clock_gate) | the same |
| Placed instances | about 48,000 | 47,378 placed; 54,540 cells and 20 macros with taps (1.14) | 51,628 placed; 58,790 cells and 20 macros with taps (1.22) |
| Starting utilization | 46% | 46.0% (50.1% in the signed database) | 46.0% (50.6%) |
| Outline | east edge 1.4 x north, die at most 39,372 um2 | die 167.94 x 234.36 um (39,358 um2), core 165.78 x 232.20 um (1.401) | the same |
| Setup at SS, placed, func | within 5% of 1,111 ps (-56 ps) | +56.66 ps (run t3, 21e3cbd) | the same |
| Setup and hold after global route, func, one corner a session | no negative slack | setup +0.71 ps (SS), hold -0.15 ps (FF), no overflow | setup -1.74 ps (SS), hold +9.50 ps (FF), no overflow |
| Setup and hold, extracted, func and shift, SS TT FF | no negative slack | setup +1.08 ps (func, SS); hold func +24.19 (SS), +13.72 (TT), +5.02 ps (FF), shift +6.81 (SS), +8.10 (TT), +5.02 ps (FF) | setup +0.40 ps; hold func +14.49, +9.45, +3.39 ps, shift +7.57, +8.03, +3.39 ps |
| Detailed route, DRC, LVS | no violation | 0 router violations; routing, drc (82 of 408 windows) and lvs pass | the same |
| Slew and capacitance | 0.32 ns, Liberty limits | 0 over: worst 0.253 ns at SS, 0.235 ns at FF; 15.47 fF against 23.04 | 0 over: 0.237 ns at SS, 0.231 ns at FF; 16.01 fF |
| Clock-pin slew | at most 60 ps at TT | 36.1 ps; port skew of clk 43.3 ps in func at SS (limit 55.6) | 39.0 ps; 48.2 ps |
| Power on the workload | reported | 87.29 mW at TT (macros 74.77 mW, estimated; leakage 2.65 mW) | 87.62 mW (74.78; 2.66) |
| Static IR drop | 2% of VDD per rail | VDD 0.74% (5.16 mV), VSS 0.58% (4.04 mV) | the same |
| SLVT share | at most 25% | 0.3% (135 of 47,378 cells) | 0.2% (79 of 51,628) |
| Scan | eight chains, balanced within 5% | 8 chains of 983/984, shift simulation passes on the final netlist | the same |
| Clock skew and insertion at SS | reported | clk 401.4 to 483.7 ps (82.4 ps), rp_clk 428.7 to 431.6 ps | clk 397.6 to 486.6 ps (89.0 ps), rp_clk 429.5 to 432.3 ps |
| Hold-repair cells | reported | 3,669 (7.7% of the instances), 3,648 of them HB4xp67 | 7,920 (15.3%), all but three BUFx2 |
| Withdrawn fakeram7_256x256 | in no view, refused by the kit set-up | absent from all 106 views and databases; kit.sh refuses it in LEF and Liberty (k1) | the same |
| Four-state reset check | no unknown control output | 6,600 checks pass | the same |
| Macro clock gating (section 6.3) | clock only in reset and on access | 800 cycles, 591 busy and 5,385 idle macro cycles pass | the same |

## Status

Figures are those of release 1.1 (commit c516df7, run c7, equal to run
b0's) and of release 1.0 (runs c5, c6). Commit 57f9822 and later change
the scan chain order, and from baf87f3 views/ holds that flow's views (run
b2, see Open). From e4f08c5 on, main is being closed at a second speed
grade, 1 GHz (level dawn_grf_1g), and from f854faa its RTL differs from
release 1.1's (the write-back pool's registered bank request), so views/
no longer matches a build of main. No release holds any of these changes
yet. Take release 1.1's views from c516df7.

**Closed.**

* Release 1.0 (3253489): one `make signoff THREADS=12 JOBS=12` from a
  fresh clone in an empty build folder gave SIGNOFF PASS, 30 passed, and
  every own check passed (run c5); run c6 repeated it on a new machine
  with the same figures, and the release bars passed on run c6's build
  (`signoff run --release`: SIGNOFF PASS, 30 passed; run r3).
* Release 1.1 (c516df7): one `make signoff THREADS=12 JOBS=12` from a
  fresh clone in an empty build folder, started first in the session,
  gave SIGNOFF PASS, 30 passed, rebuilt passing on the committed views,
  and every own check passed (run c7, 2 h 30 min,
  runs/c7_release_1_1_clean.rst). Every sign-off figure equals run b0's,
  the build in which release 1.1's views (87122fb) and record (4f3fa8d)
  were made: setup +1.08 ps at SS, hold +5.02 ps at FF and 3,669
  hold-repair cells, against release 1.0's +0.40 ps, +3.39 ps and 7,920.
  `signoff run --release` on run c7's build gave SIGNOFF PASS, 30
  passed, record among them, nothing open (run r5).
* The hold-repair cells were counted by class and pass and cut at their
  causes (runs/h1_hold_repair_at_causes.rst): the kit's HB delay cells
  for hold repair, and the shift pass's extra margin on the clock
  crossings alone. The SRAM inputs keep most of them (2,854), since their
  hold time is 50 ps and moving the SRAM clock would cost the setup of the
  SRAM inputs, the block's critical endpoints.
* The project's own OpenSTA reading of a signed database equals sign-off's
  on every endpoint: the +6.82 ps read before came from a session that
  left out the RVT Liberty of the ECO's swapped cells (run h1, section 3).
  The view SPEF and sign-off's own extraction give the same slack at every
  endpoint.

**Open.**

* The 1 GHz grade (dawn_grf_1g: signoff/dawn_grf_1g.toml, the locked
  signoff/dawn_grf_1g.limits.toml, constraints/dawn_grf_1g_*.sdc). Every
  flow stage now closes against it, `make signoff` judges both levels on
  the one database and `make early` both levels. Run f1, release 1.1's
  flow at 1 GHz, read -85.96 ps of setup at SS and -0.63 ps of shift hold
  at FF at global route (runs/f1_1ghz_baseline.rst). The changes made at
  its causes are judged at the clock tree and at global route in runs f2
  to f4 (runs/f2_1ghz_changes.rst): the reset inputs timed from the ideal
  edge, port budgets referred to the register that sign-off's SS session
  chooses, hold cells of least delay placed behind the input buffers,
  shift-mode hold passes held to the functional setup budget and repeated
  after global route, and the write-back pool's registered bank request
  (design review rows G1 to G5). Run f4 (0ac2b0a through the clock
  tree, global route by 9024d80) reads -0.26 ps of setup at SS placed and
  -0.24 ps at global route, hold at FF +8.41 ps in both modes, 2,464
  hold-repair cells against run f1's 3,727, and at 900 MHz no endpoint
  under 110 ps. No layout has been routed at 1 GHz, so neither level has
  been signed off on main, and the views of both grades have not been
  written from a build of main. The next step is one clean `make signoff`
  of main, which judges both levels.
* Scan chains stitched by clock group (commit 57f9822; runs x2 and b2,
  runs/x2_scan_order_by_clock_group.rst), the candidate for the next
  release. Run b2 built it from a fresh clone in an empty build folder:
  sign-off failed only on rebuilt against release 1.1's views (29 passed,
  record among them), every own check passed, and against release 1.1
  it has 3,538 hold-repair cells (3,669; 114 on scan links against 304),
  572,173 um of wire (579,985), setup +1.05 ps at SS (+1.08) and hold
  +7.46 ps in func and +5.30 ps in shift at FF (+5.02). Its views are
  committed (baf87f3), and `signoff run` in run b2's folder at that
  commit gave SIGNOFF PASS, 30 passed, in 672 s. A clean `make signoff` of a commit
  that holds them has not run; until it passes, release 1.1 stands.
* The buffer ECO's scratch route (commits f21ecb3, 4e4fdfa) is not
  sign-off clean. Run e6 took run e5's buffered database of release 1.0
  on through the swap ECO, the views and a whole sign-off: SIGNOFF FAIL,
  with routing failing on two corner-spacing violations (M3, M4) between
  the buffered net and two held nets, which the scratch router had not
  reported, and rebuilt failing as it must on the changed views; slack,
  DRC deck and record passed (runs/e6_buffer_eco_signoff.rst). No release
  holds such wires: the stage finds no net over its 320 ps threshold and
  passes the final database on.
* Setup at SS stays thin in both releases, at an SRAM data pin: those
  paths read 20 to 30 ps better at global route than signed, as the SRAM
  inputs do by 8 ps on average, and release 1.1 holds +1.08 ps only
  because the ECO now aims at 1 ps. Hold at FF in release 1.1 is +5.02 ps
  on a scan link; op_slot[0], release 1.0's worst, moves with the register
  that the port budgets refer to (run h1, section 3).
* In release 1.1, 226 scan links across clock branches carry hold cells,
  since the early and late derates below the point where two clock paths
  part take more hold than a flop's clock-to-output gives (run x2,
  section 1); the scan order above is the change for it.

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
* Release 1.1's HB4xp67 cells give about 33 ps at FF each, so a small
  hold miss gets more delay than it needs: the SRAM inputs' median FF hold
  slack at global route is 31 ps against 24 ps in release 1.0 (run h1).
* Review row R23 (a core reset racing a register-port read) has no test;
  the fix holds by construction (doc/design_review.rst).
* Power and IR drop rest on the SRAMs' typical-only views and are
  estimates, as sign-off notes.
* On main, global route times the SRAM clock pins with 7 ps of extra
  setup uncertainty, because the estimate over-counts the capacitance of
  the column clock trunks and of the clock nets under the double-spacing
  rule (runs/f2_1ghz_changes.rst, section 4). It moves run c7's mean to
  -0.03 ps but leaves a spread of 14.4 ps pin by pin, flow/judge.tcl does
  not apply it, and no routed layout has tested it yet.
* On main, hold cells for input ports sit behind the input buffer, so one
  serves fewer paths: run f4 has 1,033 there against run f1's 413.
* A shift pass leaves a hold miss standing where the functional setup
  budget refuses every cell; run f4 had none left.
* The hazard bench's release bound after full write-backs (9 edges) is
  loose: a fault that costs bank 3 four cycles still meets it, and only
  the per-bank acceptance count catches it.

## Release 1.1

Release 1.1 is commit c516df7 and its clean `make signoff` run c7
(runs/c7_release_1_1_clean.rst). Its flow, views and record are those of
commit 4f3fa8d; the commits between change documents only. It changes the
hold repair and nothing of
the RTL, the outline, the pins or the floorplan's data flow, and no limit,
uncertainty, derate or port budget; the bench and the macro models are
release 1.0's. Against release 1.0 (3253489):

* Hold repair may use the kit's hold delay cells HB1xp67 to HB4xp67 (LVT),
  in that call alone, with a second round in BUFx2 for what the setup of
  a path leaves (flow/scenes.tcl, repair_hold; commit 3b7058e).
* The shift-mode pass after the tree repairs with the functional 10 ps
  margin and gives the clk/rp_clk crossings their extra 5 ps as hold
  uncertainty between the two clocks (flow/cts_shift.tcl; 3b7058e).
* The ECO's setup swaps aim at 1 ps above zero (flow/eco.tcl; eeb9fca).
* Its views are run b0's (87122fb; views/ at c516df7), and
  runs/signoff.csv holds run b0's figures (4f3fa8d).
* New: the hold-cell census (checks/hold_census.tcl, in `make checks`,
  with its self-test in CI), the judging of a flow change at the clock
  tree and global route in both modes at three corners (`make
  judge-groute`), per-endpoint slack files for comparing two readings
  (flow/correlate.tcl, flow/slack_compare.py) and two sign-off reports
  side by side (flow/release_compare.py).

What it gained, from runs c6 and b0 (runs/h1_hold_repair_at_causes.rst):
hold-repair cells 7,920 to 3,669 (46%), standard-cell area 7,689 to
7,485 um2, placed cells 51,628 to 47,378, power on the workload 87.62 to
87.29 mW (leakage 2.66 to 2.65 mW), wire length 584,234 to 579,985 um,
setup at SS +0.40 to +1.08 ps, hold at FF +3.39 to +5.02 ps. The detailed
route took 5,948 s in run c7, 5,898 s in run b0 and 5,342 s in run c6,
all sharing the machine (run c5, alone: 4,067 s).

Run c7 built c516df7 from a fresh clone in an empty build folder with
`make signoff THREADS=12 JOBS=12`: SIGNOFF PASS, 30 passed, every own
check passing, every figure equal to run b0's, and the views it wrote
equal to those committed (so rebuilt passed). The release bars pass on
its build (run r5: SIGNOFF PASS, 30 passed, nothing open), as they did at 4f3fa8d in run b0's
folder (run r4). It hands over the routed block (build/eco/dawn_grf.odb
and its GDS), the views under views/, the memory map and the kit set-up
script, as release 1.0 does. The release commit stays buildable:
`git checkout c516df7 && make signoff THREADS=12 JOBS=12`; the commits
after it that change the flow start at 57f9822 (the scan order, see
Status).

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
views committed under views/ at 3253489 (LEF, Liberty at SS, TT and FF,
SDC of func and shift; make views also writes the netlists, SPEF and GDS),
the memory map (doc/memory_map.rst) and the kit set-up script
(flow/kit.sh). The release commit stays buildable:
`git checkout 3253489 && make signoff THREADS=12 JOBS=12`. The commits
after it that change the flow are f21ecb3 and 4e4fdfa (the buffer ECO's
detailed route in a scratch session, which finds nothing to buffer on
this database, so the signed database is unchanged: `make signoff` at
5b32f71 in run c5's folder gave the same figures) and, from 3b7058e on,
the changes of release 1.1 (see Release 1.1). Release 1.0 was first
declared at commit 8923b07 (run c3); 3253489 adds run g1's slew repair and
run c4's views, and supersedes it.

Time: `make signoff` from a clean checkout took 1 h 48 min here with
twelve threads and nothing else on the machine (run c5; detailed route
4,067 s, 28.4 GB), 2 h 34 min for run c6 and 2 h 30 min for release
1.1's run c7, which shared the machine with other runs (detailed route
5,342 s and 5,948 s), and 6 h 41 min for run c3 at
commit 8923b07, whose detailed route shared the machine. A clean `make
signoff` of 1ff3aa1 on a slower machine, not one of this project's runs,
was reported at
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
`signoff run --early` of both levels (dawn_grf and dawn_grf_1g) on the
placed database, and the own checks that read the RTL alone (four_state,
macro_clock_gate, the write-back hazard bench tests/hazard.sh) with the
kit set-up's refusal test (tests/kit_refusal.sh), the ECO wire comparison's self-test
(tests/def_wire_diff.sh) and the hold-cell census's self-test
(tests/hold_census.sh). From a fresh clone of commit 9024d80, with an
empty HOME and `THREADS=3 JOBS=3` in the environment, `.ci/run` passed all
four steps in 1,021 s while run f4's global route shared the machine.
Other targets:

| Target | Does |
|---|---|
| make place | kit set-up, synthesis, floorplan, power grid, placement with scan |
| make cts groute droute final | clock tree and global route (each with a shift-mode hold pass), detailed routing, fill, extraction and GDS |
| make eco_buffer | buffer ECO on the routed database for a slew miss that an SLVT driver cannot mend, with its own detailed route and extraction; passes the final database on when nothing needs a buffer |
| make eco | metal-free ECO (threshold-voltage swaps for setup, hold and slew, including RVT loads on a wire-bound slew net) on the buffer ECO's database, the signed database and its GDS |
| make views | from the ECO database: GDS, LEF, Liberty per corner and SDC per mode of each grade, netlist, SPEF, layout picture |
| make judge-cts, make judge-groute | both modes at SS, TT and FF, one session each, and the hold-cell census, on the clock-tree or global-route database (flow/judge.sh) |
| make census | the hold-repair cells of the global-route database by class and pass |
| make checks | the project's own checks on the signed database and views, the hold-cell census among them |
| make signoff | the whole sign-off run of both levels, side by side, and then make checks |
| make hazard | the write-back hazard bench and the planted faults of the hazard logic that it must catch |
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
in signoff/pending, and runs/signoff.csv holds the figures of run b0 (run c7's equal them) that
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
| views/ | the generated hand-off LEF, Liberty per corner and SDC per mode, written by make views (from baf87f3 run b2's, the next release's candidate; release 1.1's at c516df7) |
