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
result, with the run and commit that produced it. Runs are recorded in
runs/index.rst. The sign-off figures are those of the clean `make signoff`
of run c3 at commit 8923b07, which equal those of the release run r1 and
of run s7 on the c2 build.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Operand latency, conflict-free SIMD8 | at most 5 cycles | 4 | c3, 8923b07; r1 |
| Peak throughput | 1.0 op/cycle | 1.000 | c3, 8923b07; r1 |
| Mixed workload, 4 collectors | at least 0.8 op/cycle | 0.832 (cycle model 0.830 on the same mix) | c3, 8923b07; r1; m1 |
| Coverage | 90% of lines and branches | 100% (589 of 589) and 100% (196 of 196) | c3, 8923b07; r1 |
| Mutants | 85% of 30, 70% of 20 in control | 30/30, 19/20 (105 survives, caught by the own check macro_clock_gate) | c3, 8923b07; r1 |
| Placed instances | about 48,000 | 51,626 placed; 58,788 cells and 20 macros with taps (1.22) | c3, 8923b07; r1; c3 own checks |
| Starting utilization | 46% | 46.0% (50.6% in the signed database) | c3, 8923b07; r1 |
| Outline | east edge 1.4 x north, die at most 39,372 um2 | die 167.94 x 234.36 um (39,358 um2), core 165.78 x 232.20 um (1.401) | c3, 8923b07; r1 |
| Setup at SS, placed, func | within 5% of 1,111 ps (-56 ps) | +56.66 ps | t3, 21e3cbd |
| Setup and hold at SS and FF after global route, func | no negative slack | setup -2.0 ps (one endpoint), FF hold -0.1 ps after repair, no overflow; -1.8 and -0.1 ps with the slew repair of run g1 | c2, 00cfa20; g1, b9d07c1 |
| Setup and hold, extracted, func and shift, SS TT FF | no negative slack | setup +0.78 ps (SS); hold +8.6 (SS), +7.8 (TT), +4.0 ps (FF) | c3, 8923b07; r1 |
| Detailed route, DRC, LVS | no violation | 0 router violations; routing, drc (82 of 408 windows) and lvs pass | c2; c3, 8923b07; r1 |
| Slew and capacitance | 0.32 ns, Liberty limits | 0 over: worst 0.3169 ns at FF, 0.3101 ns at SS; 16.31 fF against 23.04 | c3, 8923b07; r1 |
| Clock-pin slew | at most 60 ps at TT | 38.6 ps; port skew of clk 49.8 ps in func at SS (limit 55.6) | c3, 8923b07; r1 |
| Power on the workload | reported | 87.62 mW at TT (macros 74.78 mW, estimated) | c3, 8923b07; r1 |
| Static IR drop | 2% of VDD per rail | VDD 0.74% (5.16 mV), VSS 0.58% (4.04 mV) | c3, 8923b07; r1 |
| SLVT share | at most 25% | 0.2% (81 of 51,626 cells) | c3 own checks, 8923b07 |
| Scan | eight chains, balanced within 5% | 8 chains of 983/984, shift simulation passes on the final netlist | c3 own checks, 8923b07 |
| Clock skew and insertion at SS | reported | clk 398.0 to 487.7 ps (89.6 ps), rp_clk 429.5 to 432.4 ps | c3 own checks, 8923b07 |
| Withdrawn fakeram7_256x256 | in no view, refused by the kit set-up | absent from all 106 views and databases; kit.sh refuses it in LEF and Liberty | c3 own checks, 8923b07; k1, e9f8d7b |
| Four-state reset check | no unknown control output | 6,600 checks pass | c3 own checks, 8923b07 |
| Macro clock gating (section 6.3) | clock only in reset and on access | 800 cycles, 591 busy and 5,385 idle macro cycles pass | c3 own checks, 8923b07 |

## Status

**Closed.** One `make signoff THREADS=12 JOBS=12` from a fresh clone of
commit 3253489 in an empty build folder, on a machine whose build cache
was empty (run c5, 1 h 48 min), gave SIGNOFF PASS: 30 passed, rebuilt
and record among them, with frozen, antenna, levels and faults not
applicable, in both modes at SS, TT and FF; every own check of
`make checks` passed. The block is signed off at commit 3253489. Its
figures: setup +0.40 ps at SS (wb_entry_valid[2] to a bank 1 SRAM's
wd_in[6]), hold +3.39 ps at FF (op_slot[0] to an entry's slot_q[0]),
port skew of clk 48.2 ps at SS against 55.6, clock pin slew 39.0 ps
against 60, worst data slew 0.237 ns against 0.32, 87.62 mW on the
workload, IR drop 0.74% of VDD, die 39,358 um2 against at most 39,372
(runs/c5_clean_make_signoff.rst). They equal run c4's. signoff/pending
is empty.

The buffer ECO's detailed route, which had never run to its end, now
routes the touched nets alone in a scratch session with every other net
held as special wires, and copies their wires back (commits f21ecb3,
4e4fdfa). On run c5's final database, with the threshold lowered to
201 ps, it buffered one net and ended in 341 s at 12.9 GB with 0 router
violations, both wire comparisons passing and slack unchanged
(runs/e5_scratch_eco_route.rst).

**Open.**

* HEAD differs from the signed commit 3253489 in the buffer ECO's route
  (commits f21ecb3, 4e4fdfa), the runs and the documents. `make signoff
  THREADS=12 JOBS=12` at commit 5b32f71 in run c5's build folder (not an
  empty one) redid the buffer ECO (no net over 320 ps), the ECO, the
  views, the sign-off and the checks in 1,778 s: SIGNOFF PASS, 30 passed,
  every own check passed, and the report's figures equal run c5's. The
  later commits change documents only.
* Run e5 did not go on to the swap ECO, views and sign-off of the
  buffered database, so the route's wires have not been through the
  sign-off DRC.
* Both margins are thin and their causes were read, not mended
  (runs/c5_clean_make_signoff.rst, section 3): the SS setup path into an
  SRAM's wd_in carries three hold buffers and the SRAM is clocked 87 ps
  before the launching register; the FF hold path is op_slot[0]'s shared
  94 um input net to entry 2's slot register, whose clock comes 42 ps
  after the port budget's reference. The project's own OpenSTA session
  on the signed database read the worst FF hold at +6.82 ps on another
  path, not sign-off's 3.39 ps; that difference is not explained.
* The release bars (`--release`) were not run on the c5 build.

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
* The shift-mode hold pass after the tree uses a 15 ps margin and adds
  2,131 buffers, mostly on scan links (runs t3 and t4).
* Review row R23 (a core reset racing a register-port read) has no test;
  the fix holds by construction (doc/design_review.rst).
* Power and IR drop rest on the SRAMs' typical-only views and are
  estimates, as sign-off notes.

## Release 1.0

Release 1.0 is declared at commit 8923b07's database, the one that the
clean `make signoff` of run c3 built and signed. It hands over the routed
block: the database
build/eco/dawn_grf.odb and its GDS, the views committed under views/ (LEF,
Liberty at SS, TT and FF, SDC of func and shift), the integration notes
(doc/integration.rst), the memory map (doc/memory_map.rst) and the kit
set-up script (flow/kit.sh). The release bars passed on that database (run
r1, commit e9f8d7b, on the c2 build, which run c3 equals byte for byte:
SIGNOFF PASS, nothing open).

Run for it: the whole sign-off (s7) and the release bars (r1), the views
(make views, equal to those committed), CI from a clean clone, the kit
refusal test (k1), the cycle model against the RTL (m1), and the clean
`make signoff` with all own checks (c3), and the release bars again on
run c3's own build folder at commit 8923b07 (run r2: SIGNOFF PASS, 30
passed, nothing open). Not run at all: the
DRC deck on the other 326 windows, and the flow changes after commit
8923b07 (runs g1 and the buffer ECO's threshold) beyond the stage that
judged them.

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

From a clean checkout `make signoff` remakes every stage. On this
machine with twelve threads it took 1 h 48 min for commit 3253489 (run
c5): detailed routing 4,067 s and 28.4 GB, the other stages and the
sign-off about 40 minutes, with nothing else on the machine during the
route.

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
