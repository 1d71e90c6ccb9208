# Dawn-GRF

Dawn-GRF is the general register file and thread allocator of one GPU
execution unit. It holds 1,024 granules of 256 bits (one SIMD8 register
each) in four banks and serves 16 thread slots: a dispatcher binds a
thread to a slot and the block allocates a contiguous run of granules,
decoded operations read up to three 256-bit sources through operand
collectors to the eight 32-bit lanes, the lanes write results back with a
lane mask, and a release frees the run. The block is implemented flat in
ASAP7 on the new SRAM release at 900 MHz (SS, 0.63 V, 100 C), and the same
netlist and layout are also binned at 1 GHz (level dawn_grf_1g): each bank
is rebanked on four fakeram_256x64 macros, with one fakeram7_64x28 owner
map per bank, 20 macros in all.

<img src="runs/img/c13_routed.png" width="295" alt="Routed dawn_grf, run c13">

*Routed layout of release 1.4, the database signed off at both grades
(written by make views with flow/views.tcl in run c13): the 4 x 4 SRAM
grid at the west, the owner maps in the control spine, the collectors and
lane pins at the east.*

## Targets and results

The table lists each target of the specification against the measured
results. Release 1.4 is commit 035d0d5: the RTL of b9cffcd, laid out by
release 1.3's flow in run c13, with the views of both grades (3ba5027)
and the record of both levels from run c13's build
(runs/c13_release_1_4.rst). Its release bars are run r9. Release 1.3 is
commit e314af4 (run c12), whose figures are run c12's. Runs are recorded
in runs/index.rst.

| Target | Limit | Release 1.4 at 900 MHz (c13; 035d0d5) | Release 1.4 at 1 GHz (c13; 035d0d5) | Release 1.3 (c12; e314af4), 900 MHz / 1 GHz |
|---|---|---|---|---|
| Operand latency, conflict-free SIMD8 | at most 5 cycles | 4 | 4 | 4 |
| Peak throughput | 1.0 op/cycle | 1.000 | 1.000 | 1.000 |
| Mixed workload, 4 collectors | at least 0.8 op/cycle | 0.847 (locked bench's window) | 0.847 | 0.847 |
| Sustained workload, lanes that hold operands while more than four write-backs are overdue | at least 0.8 op/cycle | **0.761, missed** (0.755 to 0.765, seeds 1 to 5, tests/sustained.sh on b9cffcd's RTL beside run c13) | the same | **0.761, missed** (0.755 to 0.765, seeds 1 to 5) |
| Request order and register-port crossings (design review rows H1, H2, H3) | interface sections 4, 5, 8 and 9.2 | tests/order.sh passes (a release of the dispatched slot or of another slot in cycles 0 to 12 of a dispatch, a release held back by an OP_FREE part in 53 cases, 52 register-port reset points) | the same | fails 35 of the 53 held-release cases: the grant or a refusal comes first, and the release frees the new thread |
| Coverage | 90% of lines and branches | 99.4% (628 of 632) and 99.0% (204 of 206): the locked bench never presents a release in the found-run cycle | the same | the same |
| Mutants | 85% of 30, 70% of 20 in control | 30/30 (29/30 by the locked bench alone, as a release counts), 19/20 (105 survives, caught by the own check macro_clock_gate) | the same | the same |
| Placed instances | about 48,000 | 47,118 placed; 54,280 cells and 20 macros with taps (1.13) | the same layout | 47,166; 54,328 (1.13) |
| Starting utilization | 46% | 46.3% (50.0% placed) | the same | 46.3% (50.1%) |
| Outline | east edge 1.4 x north, die at most 39,372 um2 | die 167.94 x 234.36 um (39,358 um2), core 165.78 x 232.20 um (1.401) | the same | the same |
| Setup at SS, placed, func | within 5% of the period | flow closes at 1 GHz | -7.40 ps (the placement's own estimate, ideal clocks; limit -50 ps) | -14.86 ps at 1 GHz |
| Setup and hold after global route, func, one corner a session | 1 GHz: setup not under -10 ps, no hold miss at FF | flow closes at 1 GHz | setup -0.42 ps (SS), hold +5.28 ps (FF, both modes), no overflow | setup +0.72 ps, hold +10.01 ps at 1 GHz |
| Setup and hold, extracted, func and shift, SS TT FF | no negative slack | setup +113.04 ps (func, SS); hold func +18.71 (SS), +13.83 (TT), +5.21 ps (FF), shift +5.99, +9.23, +5.21 ps | setup +2.04 ps (func, SS, at an SRAM input whose timing view is typical only); hold as at 900 MHz | setup +115.14 / +4.14 ps; hold func +13.13, +12.42, +4.55 ps, shift +6.96, +9.03, +4.55 ps |
| Detailed route, DRC, LVS | no violation | 0 router violations; routing, drc (82 of 408 windows) and lvs pass | the same | the same |
| Slew and capacitance | 0.32 ns, Liberty limits | 0 over: worst 0.245 ns at SS, 0.233 ns at FF; 13.56 fF against 23.04 | the same | 0 over: 0.242 ns, 0.228 ns; 13.70 fF |
| Clock-pin slew, port skew of clk (func, SS) | 60 ps at TT; 5% of the period | 28.68 ps; 25.3 ps (limit 55.6) | 28.68 ps; 25.3 ps (limit 50.0) | 34.14 ps; 30.4 ps |
| Power on the workload at TT | reported | 87.00 mW (macros 74.19 mW, estimated; leakage 2.65 mW) | 95.99 mW (81.93 mW; 2.65 mW) | 87.25 / 96.27 mW |
| Static IR drop | 2% of VDD per rail | VDD 0.73% (5.11 mV), VSS 0.76% (5.34 mV) | VDD 0.81% (5.66 mV), VSS 0.85% (5.93 mV) | VDD 0.73% / 0.81%, VSS 0.57% / 0.63% |
| SLVT share | at most 25% | 0.3% (149 of 47,118 cells) | the same | 0.4% (206 of 47,166) |
| Scan | eight chains, balanced within 5% | 8 chains of 1,002/1,003, shift simulation passes on the final netlist | the same | 8 chains of 1,002/1,003 |
| Clock skew and insertion at SS | reported | clk 377.0 to 475.8 ps (98.8 ps), rp_clk 378.7 to 390.5 ps | the same | clk 389.2 to 498.1 ps (108.9 ps) |
| Hold-repair cells | reported | 2,157 (4.6% of the instances, 157.3 um2) | the same | 2,156 (4.6%, 161.1 um2) |
| Withdrawn fakeram7_256x256 | in no view, refused by the kit set-up | absent from all 120 views and databases; kit.sh refuses it (k1) | the same | the same |
| Four-state reset check | no unknown control output | 6,600 checks pass | the same | 6,600 checks pass |
| Macro clock gating (section 6.3) | clock only in reset and on access | 800 cycles, 587 busy and 5,389 idle macro cycles pass | the same | 800 cycles, 587 busy and 5,389 idle macro cycles pass |

## Status

Release 1.4 (commit 035d0d5) mends one fault of release 1.3's RTL, adds its
tests and changes nothing else. A dispatch now waits while a release of its own
slot is registered, also while operations or write-backs of that slot
hold the release back, so a release presented at an edge before the one
that raises disp_ready is decided first (design review row H3). The
outline, pins, floorplan, flow, limits, uncertainties, derates and port
budgets are release 1.3's. Figures are run c13's, the layout of b9cffcd's
RTL by that flow, whose views and record are committed at 035d0d5.
Commits after 035d0d5 change documents and the request-order bench:
460e3bb shares its scenario code, and 4a633c2 adds five refusal cases and
puts the outcome table of interface section 4 in the order the RTL
decides (a registered release of the slot first).

**Closed.**

* Release 1.4: run c13 built b9cffcd's RTL from synthesis to the signed
  database and views (`make views THREADS=12`). Sign-off of its build
  with `--record`: SIGNOFF PASS, 29 passed, at dawn_grf and at
  dawn_grf_1g (record not compared while it records). `signoff run
  --release` at both levels on the same build (run r9): SIGNOFF PASS, 30
  passed, at both levels, nothing open. Every own check of `make checks`,
  run by its commands on the build, passed (runs/c13_release_1_4.rst).
  `make signoff THREADS=12 JOBS=12` was then run on the same build from a
  checkout of 460e3bb (release 1.4 with later tests and documents): it
  remade no stage, gave SIGNOFF PASS with 30 passed at both levels with
  the record compared, and every own check passed (02:06 to 02:43). No
  clean `make signoff` of release 1.4 from an empty build folder has been
  run.
* Row H3 (doc/design_review.rst, section 5): tests/order.sh (`make
  order`, in CI) passes on release 1.4, fails 35 of its 53 held-release
  cases on release 1.3's RTL, and catches each of its four faults planted
  again from the RTL. Rows H1 and H2 stay closed by the same bench.
* CI: from a fresh clone of 4a633c2 (release 1.4 with its final tests),
  with only PATH in the environment, HOME an empty folder and `THREADS=3
  JOBS=3`, `.ci/run` passed all four steps in 1,336 s with nothing else
  running. Clones of 460e3bb and 339472c passed the same way in 1,523 s
  and 1,763 s while other runs shared the machine.
* Release 1.3 (e314af4), release 1.2 (567f997), release 1.1 (c516df7) and
  release 1.0 (3253489) stand as their sections below say.

**Open.**

* The sustained operand rate is below the specification's 0.8 operations
  a cycle with four collectors (design review row G6). The registered
  request per bank (row G2) adds a cycle to the life of every write-back
  pool entry, so six entries turn over at most 1.10 write-backs a cycle
  against 1.34 in release 1.1. On the locked bench's workload the
  write-backs fall up to 633 cycles behind, and the window figure 0.847 is
  not sustained. With lanes that lower opnd_ready while more than four
  write-backs are overdue, release 1.4 gives 0.755 to 0.765 (seeds 1 to
  5), as releases 1.3 and 1.2 did (run m2 gives 0.755 to 0.767 over seeds
  1 to 10 and 0.762 in the cycle model). tests/sustained.sh (make
  sustained) fails on it, and model/run.sh fails its 0.8 check. A pool of eight entries,
  the oldest taking first priority from five held, gives 0.834 to 0.846 on
  release 1.3's RTL with the hazard bench and the locked bench passing
  (run w2). It is kept as runs/w1_pool_of_eight.patch, which applies to
  release 1.4's RTL unchanged but was not run on it, and it is not laid
  out. On release 1.2 it was laid out in run w1 (runs/w1_pool_of_eight.rst):
  11% more instances, +108.4 ps at 900 MHz and a miss of 2.6 ps at 1 GHz
  on one input path. The branch of run w1 did not land in this repository.

Known weaknesses, each written down where it was found:

* Setup at SS at 1 GHz is +2.04 ps, from collector_pending[3] to addr_in[0]
  of the bank 3, slice 0 SRAM, whose timing rests on the SRAM's
  typical-only view. The routed database read -7.6 ps before the ECO, and
  its two setup swaps made the rest (run c13; release 1.3: +4.14 ps at
  the free-map clock gate).
* Hold at FF is +5.21 ps in both modes, from
  g_slice[0].u_slice.g_collector[3].g_source[0].capture_q[61] to
  opnd_src0[61] (run c13; release 1.3: +4.55 ps on an input path).
* The clk skew at the registers at SS is 98.8 ps (release 1.3: 108.9 ps,
  release 1.2: 82.6 ps), and the port skew 25.3 ps (30.4, 21.9 ps). The
  growth since release 1.2 was not traced to its branches.
* The held-release test of row H3 holds the release by an operation's
  part at the operand pins. A release held by a write-back of its slot is
  not driven by any test, although the allocator's terms do not depend on
  what holds the release (runs/c13_release_1_4.rst).
* The locked bench never presents a release in the found-run cycle, so
  sign-off's coverage misses the four lines of that branch. The project's
  request-order bench reaches it, but sign-off does not run it.
* On release 1.2 (run c9; not measured on releases 1.3 and 1.4) the SRAM
  inputs' estimate is right on average, but a pin can still
  read up to 29.5 ps worse after routing than at global route (wd_in pins
  of banks 0 and 1, where the routed clock reaches the macro 37 to 40 ps
  earlier than estimated and the launching register 30 to 36 ps earlier).
* Control mutant 105 of the sign-off draw (grf_bank_arb.sv:182, the bank
  clock enable in reset) survives, because it changes only the macro
  clocks, which the ports do not show. The own check macro_clock_gate
  catches it on the RTL (tests/cases/macro_clock_gate_always_on.sv).
* The cycle model follows release 1.2's RTL edge for edge on the
  workload run's streams at three, four and five collectors, seeds 1 to
  10 (run m2). Two and six collectors, and the testbench's other runs,
  were not replayed.
* The sign-off DRC deck ran on 82 of the die's 408 windows, drawn at
  random (runs s5, s7).
* Review row R23 (a core reset racing a register-port read) is covered
  by a structural check of the synthesized netlist (tests/reset_race.sh).
  No simulation makes the race (doc/design_review.rst).
* Power and IR drop rest on the SRAMs' typical-only views and are
  estimates, as sign-off notes. The 1 GHz level's power run takes its
  clock from the workload's plusargs: sign-off appends design.json's
  900 MHz period after them, and the bench reads the first.
* Hold cells for input ports sit behind the input buffer, so one serves
  fewer paths: 1,002 cells at input ports in release 1.4 (766 in release
  1.3, 1,033 in release 1.2, 372 in release 1.1).
* A shift pass leaves a hold miss standing where the functional setup
  budget refuses every cell; runs f4, c9, c12 and c13 had none
  left after the ECO.
* The hazard bench's release bound after full write-backs (9 edges) is
  loose: a fault that costs bank 3 four cycles still meets it, and only
  the per-bank acceptance count catches it.
* The buffer ECO's scratch route (commits f21ecb3, 4e4fdfa) is not
  sign-off clean (run e6: two corner-spacing violations between the
  buffered net and held nets). No release holds such wires: the stage
  finds no net over its 320 ps threshold and passes the final database
  on.

## Release 1.4

Release 1.4 is commit 035d0d5. Its RTL is that of b9cffcd, its flow,
outline, pins, floorplan, limits and port budgets are release 1.3's, and
it adds the views of both grades (3ba5027) and the record of both levels
from run c13 (runs/c13_release_1_4.rst). Against release 1.3 (e314af4):

* RTL (b9cffcd): the allocator holds a dispatch while a release of its
  own slot is registered, also while operations or write-backs of that
  slot hold the release back. No search starts, and the found run is
  dropped when such a release is registered in its cycle, so the release
  is decided first and the search starts again after it (design review
  row H3). Both terms use registered slots only, which keeps the late
  op_slot compare off disp_ready. A request with a bad width or register
  count waits for the release too.
* Project tests: tests/order.sh gains held_release_before_grant (48
  grant cases, and 5 with disp_width 3 since 4a633c2) and
  other_release_before_grant (a release of another slot in cycles 0 to
  12, which catches release 1.3's term alone), each with its planted
  fault.
* Documents: interface section 4 (outcome table and ordering, the table's
  order mended in 4a633c2) and block specification sections 4.1 and 4.3.

What it cost and gained, from runs c12 and c13: setup at SS +4.14 to
+2.04 ps at 1 GHz and +115.14 to +113.04 ps at 900 MHz, hold at FF +4.55
to +5.21 ps, hold-repair cells 2,156 to 2,157, cell area 7,474 to
7,437 um2, wire length 579,229 to 578,144 um, power on the workload
87.25 to 87.00 mW at 900 MHz, clk skew at the registers 108.9 to
98.8 ps. The worst 1 GHz setup path moved from the free-map clock gate to
an SRAM address input. The detailed route took 5,958 s with the machine
to itself.

It hands over the routed block (build/eco/dawn_grf.odb and its GDS), the
views of both grades under views/, the memory map and the kit set-up
script. The release commit stays buildable: `git checkout 035d0d5 && make
signoff THREADS=12 JOBS=12`, reading the verdicts in
build/signoff-dawn_grf.log and build/signoff-dawn_grf_1g.log.

## Release 1.3

Release 1.3 is commit e314af4. Its RTL is that of b6d875e, its flow,
outline, pins, floorplan, limits and port budgets are release 1.2's, and
it adds the views of both grades (97d3d53) and the record of both levels
from run c12 (runs/c12_release_1_3.rst). The commits after it and before
release 1.4's RTL change (b9cffcd) change documents only. Against release
1.2 (567f997):

* RTL (935fe8a, b6d875e): the allocator also decides a release in the
  cycle that registers a found run, drops that run and searches again
  after the release, so a release presented at an edge before the one
  that raises disp_ready is decided first (design review row H1). The
  clock gates of the held request fields and rp_rdata on the rp_clk side
  and of the clk-side copy of the fields open only within the handshake,
  so no reset loads a register that crosses between the clocks (row H2).
  run_last and run_count load in every found-run cycle, because gating
  them by the release decision put the write-back input into their
  enables (-86.50 ps at placement at 1 GHz, run c12).
* New project test: tests/order.sh (make order, in CI) with its two
  planted faults.
* Documents: interface sections 4, 5, 8 and 9.2 and block specification
  sections 4.3, 5 and 6.3 give the new edge and the reset behaviour, and
  seven points that a reader had to guess are written down.

What it cost and gained, from runs c9 and c12: setup at SS +1.24 to
+4.14 ps at 1 GHz and +112.24 to +115.14 ps at 900 MHz, hold at FF
+5.65 to +4.55 ps, hold-repair cells 2,464 to 2,156, cell area 7,436 to
7,474 um2, wire length 571,809 to 579,229 um, power on the workload
87.05 to 87.25 mW at 900 MHz, clk skew at the registers 82.6 to
108.9 ps, coverage 100% to 99.4% of lines. The detailed route took
5,782 s, sharing the machine.

It hands over the routed block (build/eco/dawn_grf.odb and its GDS), the
views of both grades under views/, the memory map and the kit set-up
script. The release commit stays buildable: `git checkout e314af4 && make
signoff THREADS=12 JOBS=12`, reading the verdicts in
build/signoff-dawn_grf.log and build/signoff-dawn_grf_1g.log.

## Release 1.2

Release 1.2 is commit 567f997: its flow is that of 62028f8 (run c9's
build), and it adds the views of both grades and the record of both
levels from run c9, with the power workload of dawn_grf_1g given as
plusargs. The commits after it and before release 1.3's first RTL change
(935fe8a) change documents, the make rule `signoff` (b66a1b9: the rule
now waits for both levels' runs), the cycle model (run m2) and the
project's own tests (tests/reset_race.sh, tests/sustained.sh), not the
RTL, the flow or the views. Its
clean builds are runs c10 and c11, and the release bars pass on each at
both levels (runs r6 and r7). Run c11's `make signoff` gave both levels'
verdicts itself; run c10's make exited before its sign-off runs, under
the rule that b66a1b9 mends. It
keeps the outline, the pins, the 4 x
4 macro grid and the data flow from the SRAMs in the west to the lanes in
the east, and eases no limit, uncertainty, derate or port budget at
either grade; the locked bench and the macro models are release 1.1's.
Against release 1.1 (c516df7):

* A second level, dawn_grf_1g (signoff/dawn_grf_1g.toml, the locked
  signoff/dawn_grf_1g.limits.toml, constraints/dawn_grf_1g_func.sdc and
  _shift.sdc), with its own views (views/dawn_grf_1g_*.lib and .sdc);
  `make signoff` judges both levels on the one database, and `make
  early` both. Every flow stage closes against the 1 GHz constraints.
* RTL: the write-back pool presents a registered bank request per bank,
  computed a cycle ahead, so the macro cycle holds only the choice
  between that request and the read (design review row G2, f854faa);
  the hazard rules of G3 with their directed tests (tests/hazard.sh, in
  CI and in sign-off as an extra bench).
* Scan chains stitched by clock group (57f9822, run x2); run c9 has 142
  hold cells on scan links against release 1.1's 304.
* Flow: the reset inputs timed from the ideal edge, port budgets referred
  to the register that sign-off's SS session chooses, hold cells of least
  delay (HB1 to HB4 and BUFx2) placed behind the input buffers, shift
  passes held to the functional setup budget and repeated after global
  route, and 7 ps of setup allowance at the SRAM clock pins at global
  route (runs f2 to f4).

What it gained, from runs b0 and c9: hold-repair cells 3,669 to 2,464
(179.8 against 373.8 um2), standard-cell area 7,485 to 7,436 um2, placed
cells 47,378 to 47,204, power on the workload at 900 MHz 87.29 to
87.05 mW, wire length 579,985 to 571,809 um, setup at SS at 900 MHz
+1.08 to +112.24 ps, hold at FF +5.02 to +5.65 ps, and the 1 GHz grade at
+1.24 ps. The bench's mixed workload rose from 0.832 to 0.847 operands a
cycle with the registered bank request. The detailed route took 4,482 s
in run c9 and 3,903 s in run c10 (run c7: 5,948 s, sharing the machine).
runs/c10_release_1_2_clean.rst sets release 1.1 at 900 MHz and release
1.2 at both clocks side by side (worst slack of each mode and corner with
its path, hold cells by class and pass, area, SLVT share, power, IR drop,
wire, detailed-route time, the SRAM inputs' correlation and the bench).

It hands over the routed block (build/eco/dawn_grf.odb and its GDS), the
views of both grades under views/, the memory map and the kit set-up
script. The release commit stays buildable: `git checkout 567f997 && make
signoff THREADS=12 JOBS=12`, reading the verdicts in
build/signoff-dawn_grf.log and build/signoff-dawn_grf_1g.log.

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
Release 1.2).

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

The RTL was frozen at commit 79d88a4. The changes that followed each have
their reason written in the commit: 4385844 (review row R23, a core reset
racing a register-port read), f854faa (row G2, the registered bank request
of release 1.2), for release 1.3, 935fe8a and b6d875e (rows H1 and H2:
a release presented just before a grant, and the registers that cross
between clk and rp_clk loading in reset), and for release 1.4, b9cffcd
(row H3: a release held back by operations of its slot). The outline that the specification's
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
macro_clock_gate, the write-back hazard bench tests/hazard.sh, the
request-order bench tests/order.sh and the reset-race check
tests/reset_race.sh, each with its planted faults) with the
kit set-up's refusal test (tests/kit_refusal.sh), the ECO wire comparison's self-test
(tests/def_wire_diff.sh) and the hold-cell census's self-test
(tests/hold_census.sh). From a fresh clone of commit 4a633c2, with only
PATH in the environment, HOME an empty folder and `THREADS=3 JOBS=3`,
`.ci/run` passed all four steps in 1,336 s. `.ci/run` installs
the Debian packages make and coreutils where they are missing; the other
tools below are the machine's own builds, and it fails when one is
missing.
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
| make order | the request-order bench (a release of the dispatched slot, or of another slot, presented in each of cycles 0 to 12 of a dispatch; a release held back by an OP_FREE part while the dispatch of its slot is presented, 53 cases; a register-port reset swept around the end of the clearing) and the four faults, generated from the RTL, that it must catch |
| make reset-race | review row R23: the cones of the register-port acknowledge and of the read-data hold gate, from the flow's own synthesis, reach no asynchronous reset; a copy of grf_regs.sv with the core reset term put back, generated at run time, must fail it |
| make sustained | the locked bench's workload run, from a generated copy whose lanes lower opnd_ready while more than four write-backs are overdue, seeds 1 to 5 against 0.8 (tests/sustained.sh); fails on releases 1.2, 1.3 and 1.4, a listed miss |
| make model | the cycle model and the two Murphi models (needs rumur); model/cycle/replay.sh compares the model with a traced bench run edge for edge; its 0.8 check with lanes that hold fails on release 1.2 (run m2), whose write-back pool releases 1.3 and 1.4 keep |

From a clean checkout `make signoff` remakes every stage: 1 h 48 min to
6 h 41 min so far with twelve threads, most of it in the detailed route
(28 GB at most); see the Release 1.0 section for the runs. Run c9 reached
the sign-off step of both levels in 1 h 59 min, with the machine to
itself but for a CI run (detailed route 4,482 s), and run c11 in 1 h 48
min (detailed route 3,981 s); the two levels' sign-off runs side by side
take about 25 minutes, and the whole make took 2 h 17 min in run c11.
Run c12 reached the views in 2 h 34 min while CI and test runs shared the
machine (detailed route 5,782 s), and run c13 in 2 h 44 min (detailed
route 5,958 s).

Tools: the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout and, for make model, the Debian package rumur.
The ASAP7 platform is read from PLATFORM_DIR (by default
/opt/orfs/flow/platforms/asap7) and copied at run time to build/kit by
flow/kit.sh, which refuses a platform whose copied files name the withdrawn
fakeram7_256x256 (doc/integration.rst, section 11). The RVT views that the
ECO may use are copied apart to build/kit_eco.

Sign-off reads build/eco/dawn_grf.odb and its GDS at both levels. Its
open items stand in signoff/pending: none of the sign-off's own checks,
and one row of the project's own (sustained, the miss of
tests/sustained.sh), and runs/signoff.csv holds the figures of both
levels from run c13 that its record check compares against.

## Contents

| Folder | Holds |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file |
| models/ | simulation models of the two SRAM macros |
| tb/ | the self-checking testbench, reference model and test plan |
| model/ | the cycle-level throughput model and the Murphi models |
| constraints/ | SDC for the modes func and shift of each grade |
| flow/ | one Tcl script per flow stage, and the kit set-up |
| checks/ | the project's own checks of targets that signoff does not measure |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, integration notes, memory map, design review, models |
| runs/ | the run table and the record of each run |
| views/ | the generated hand-off LEF, Liberty per corner and SDC per mode of both grades, written by make views (release 1.4's, from run c13; release 1.3's at e314af4) |
