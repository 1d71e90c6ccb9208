.. ----------------------------------------------------------------------------
.. m2_cycle_model_release_1_2.rst  Cycle model on release 1.2's RTL, run m2
.. ----------------------------------------------------------------------------

=====================================================================
Run m2: the cycle model on release 1.2's RTL
=====================================================================

1. Cause
========

Release 1.2 changed the write-back pool in grf_wb (Dawn-GRF design review,
rows G2 and G3). Each bank's request is now a register chosen in the cycle
before it is presented, and grf_bank_arb chooses between that request and
the collectors' read. The testbench's workload run reads 0.847 at seed 1 on
this RTL, against 0.832 on release 1.1. Run m2 built the testbench at
commit 0367712, whose RTL is unchanged since 6bb04d4, traced seeds 1 to 10
of the workload run and replayed each stream through the model of run m1
with four collectors (section 6). Two of the lines of ``replay.sh``::

   trace1.log  collectors 4  parts 5174, 96 at the bench edge  write-backs 5174, 6 at the bench edge  ops_per_cycle bench 0.847 model 0.823
   trace4.log  collectors 4  parts 5195, 212 at the bench edge  write-backs 5195, 8 at the bench edge  ops_per_cycle bench 0.851 model 0.828
   replay.sh: FAIL the model leaves the bench's edges (files in build/model-before/replay/trace1_c4)

Over the ten streams the model of run m1 put 16 to 212 of the 5,174 to
5,274 parts and 6 to 55 of the write-backs at the RTL's edge. It delivered
the last part of each stream 151 to 234 cycles after the RTL and accepted
the last write-back 247 to 333 cycles before it, so the RTL moves parts
faster and write-backs slower than the model. The first edge that differs
in the seed-1 stream is the acceptance of the seventh write-back, at edge
21 on the RTL and at edge 20 in the model. The first six were accepted at
edges 13 to 18 in both, and the full pool of release 1.2 frees an entry a
cycle later.

The model was read against grf_wb and grf_bank_arb rule by rule.
grf_op_front, grf_collector and grf_out have not changed since run m1. The
order of the choice (the oldest write, or the read when it is older than
every write), one partial-write read a cycle in the block, the pool of six
with its registered level and wb_ready, and the arbitration order of the
bank were the same. The rules below were not.

.. table:: Rules that differed, run m2

   ====================== ============================================ ============================================
   Rule                   Model of run m1                              RTL at 0367712
   ====================== ============================================ ============================================
   write-back request     Chosen in the cycle of the grant from the    A register per bank, chosen in the cycle
                          pool as it stands. A full write goes two     before from the state before the previous
                          edges after acceptance at the earliest, a    edge. A full write goes three edges after
                          merge reads at two and writes at four.       acceptance at the earliest, a merge reads
                                                                       at three and writes at five (grf_wb).
   entries granted at     Gone from the next choice, which sees the    Left out of the next choice explicitly. The
   an edge                pool after the edge.                         bank's own granted entry is left out, and
                                                                       the offered read is left out whenever any
                                                                       read offer was granted. An offered read
                                                                       that lost can be offered again.
   first priority         Taken in the cycle of the grant. The next    Taken a cycle ahead with the request. The
                          oldest entry of a full pool has it at the    next oldest entry has it only at the second
                          edge after the oldest is written.            edge after the oldest is written.
   write after a merge    No candidate in its merge cycle. Its lost    A write candidate in its merge cycle, so
                          count stays in that cycle.                   its request stands in the next one, as in
                                                                       the model. Its lost count rises by one in
                                                                       the merge cycle.
   write after one to     Chosen at the edge that writes the earlier   Chosen in the cycle after that edge and
   the same granule       entry and written at the next edge.          written at the second edge after it at the
                                                                       earliest.
   ====================== ============================================ ============================================

2. Fix
======

``model/cycle/grf_cycle_model.sv`` keeps a request register for each bank
with a valid bit, first priority, read or write, and the entry. The bank
arbitration reads that register, and the next request is chosen after the
grants from the state before the edge, leaving out the entries granted at
the edge as grf_wb does. The merge flag of run m1 was removed, because no
decision reads it any more. The earlier rules of design review row R1
(``+rules=early``) are kept on the same registered request, since they
concern the priority between reads and write-backs and not when the
request is chosen.

The model's driver in ``grf_cycle_top.sv`` stopped a run 2,000 cycles
after the measured window, whether or not write-backs were still being
accepted. With five and six collectors and the testbench's lanes, run m2's
first sweep ended every such run with ``no progress in 2000 cycles after
the run``, because the backlog took longer to drain. The check now fails
only after 2,000 cycles without a delivered part or an accepted
write-back. ``replay.sh`` was not changed.

3. Result
=========

The changed model replays every stream of run m2 edge for edge, 30 runs at
three, four and five collectors, at its first attempt. Two of the lines of
``replay.sh``::

   trace1.log  collectors 4  parts 5174, 5174 at the bench edge  write-backs 5174, 5174 at the bench edge  ops_per_cycle bench 0.847 model 0.847
   c3_trace7.log  collectors 3  parts 4623, 4623 at the bench edge  write-backs 4623, 4623 at the bench edge  ops_per_cycle bench 0.756 model 0.755

The second line is the only one of the 30 whose window figure differs, by
0.001 with the same edges, because the model's window starts one edge after
the testbench's (run m1 saw the same). The replays are summed below, seeds
1 to 10 at each count.

.. table:: Replays of the workload run, run m2, seeds 1 to 10

   ================ ==================== ==================== ==================== ======================== ========================
   NUM_COLLECTORS   Parts at the RTL's   Parts at the RTL's   Write-backs at the   Testbench figure         Model figure, run m2
                    edge, model of m1    edge, run m2         RTL's edge, run m2   (mean, min to max)       (mean, min to max)
   ================ ==================== ==================== ==================== ======================== ========================
   3                1,711 of 46,653      46,653 of 46,653     46,653 of 46,653     0.763 (0.756 to 0.768)   0.763 (0.755 to 0.768)
   4                772 of 52,206        52,206 of 52,206     52,206 of 52,206     0.855 (0.847 to 0.864)   0.855 (0.847 to 0.864)
   5                409 of 55,031        55,031 of 55,031     55,031 of 55,031     0.901 (0.893 to 0.905)   0.901 (0.893 to 0.905)
   ================ ==================== ==================== ==================== ======================== ========================

The figures before and after are listed below, four collectors throughout.
The model's own mix runs 20,000 cycles for seeds 1 to 5, and the backlog is
the most write-backs waiting for wb_ready in any of them.

.. table:: Before and after, four collectors, run m2

   ============================================ ======================= ======================= =======================
   Figure                                       Model of run m1         Model, run m2           RTL, run m2
   ============================================ ======================= ======================= =======================
   testbench streams of seeds 1 to 10, parts    16 to 212 a stream      all                     -
   at the RTL's edge
   the same, write-backs at the RTL's edge      6 to 55 a stream        all                     -
   window figure on those streams               0.827                   0.855                   0.855
                                                (0.819 to 0.833)        (0.847 to 0.864)        (0.847 to 0.864)
   own mix, testbench's lanes (backlog)         0.828 (13)              0.855 (1,742)           -
   own mix, lanes that hold                     0.819                   0.762                   0.762, seeds 1 to 10
                                                (0.817 to 0.824)        (0.761 to 0.766)        (0.755 to 0.767)
   peak stream, rate and SIMD8 latency          1.000, 4 cycles         1.000, 4 cycles         1.000, 4 cycles
   ============================================ ======================= ======================= =======================

The RTL's figure with lanes that hold comes from a copy of the testbench
(section 4). The model and the RTL agree exactly on a shared stream and to
the third decimal on the means with lanes that hold.

4. Write-back rate
==================

The replays show why the testbench's figure rose. On release 1.2 the pool
accepts write-backs more slowly than the lanes produce them, and the
testbench's lanes keep taking operands while their write-backs wait. The
rates below are counted between edges 1,000 and 6,000 of each stream of run
m2. The last column is the longest time from a part's delivery to the
acceptance of its write-back, which the testbench presents eight cycles
after the delivery.

.. table:: Parts and write-backs on the RTL, run m2, seeds 1 to 10

   ================ ==================== ==================== ==========================
   NUM_COLLECTORS   Parts a cycle        Write-backs a cycle  Delivery to write-back,
                                                              longest (cycles)
   ================ ==================== ==================== ==========================
   3                0.756 to 0.770       0.756 to 0.770       17 to 27
   4                0.845 to 0.868       0.766 to 0.785       529 to 633
   5                0.895 to 0.905       0.752 to 0.769       892 to 1,009
   ================ ==================== ==================== ==========================

With four collectors the wait grows through the window, from 27 to 48
cycles on average over the first 500 parts of a stream to 503 to 592 over
the last 500. The model of run m1, which follows release 1.1's RTL, gives
16 to 24 cycles on the same streams. The window figure of release 1.2 is
therefore not a sustained rate. In a copy of the testbench outside the
clone, the lanes lower opnd_ready while more than four of their write-backs
are overdue, as the model's ``+lanes=hold`` does. On the RTL it gave
0.755 to 0.767 over seeds 1 to 10 (mean 0.762) with four collectors, and
every run failed its throughput check and passed every other check::

   FIGURE ops_per_cycle 0.759
   BENCH FAIL cycle 8631 (9589430): workload throughput 0.759 below 0.8

The registered request adds one cycle to the life of every entry. A full
write-back holds its entry for at least five cycles from acceptance until
wb_ready lets the entry be taken again, and a merged one for seven, against
four and six on release 1.1. On the workload 24% of the write-backs merge
(a quarter carry a partial mask, and 240 of the 254 masks merge a slice),
so six entries turn over at most 6 / 5.47 = 1.10 write-backs a cycle with
no read in the way, against 1.34 before. At 0.85 parts a cycle an entry can
stay 7.1 cycles on average, which leaves 1.6 cycles for lost bank
arbitration against 2.6 before. First priority also passes to the next
oldest entry a cycle later (section 1).

To find what would restore the rate, the model was changed in copies under
the build folder, which were not kept. The table gives four collectors,
seeds 1 to 5 and 20,000 cycles.

.. table:: Copies of the model, four collectors, run m2

   ==================================================== ====================== ======================
   Copy                                                 Testbench's lanes      Lanes that hold
                                                        (backlog)
   ==================================================== ====================== ======================
   release 1.2, the model of run m2                     0.855 (1,742)          0.762
   first priority passed to the next oldest entry at    0.794 (14)             0.787
   the edge that writes the oldest
   pool of seven entries                                0.844 (43)             0.816
   pool of eight entries                                0.846 (16)             0.837
   pool of eight entries, first priority passed on      0.793 (6)              0.793
   release 1.1, the model of run m1                     0.828 (13)             0.819
   ==================================================== ====================== ======================

Passing first priority on at once keeps the write-backs level but hands
them the banks ahead of reads more often, and the rate falls. A pool of
eight entries restores the turnover and gives 0.837 with lanes that hold,
above release 1.1's 0.819. Either change alters the architecture and needs
a review of its own, like rows G2 and G3. The RTL was not changed in run
m2.

5. Collector count
==================

The sweep of ``THREADS=2 MODEL_BUILD_DIR=build/model bash model/run.sh``
gave the figures below (five seeds, 20,000 cycles), beside those of run m1
and the testbench's workload run on the RTL (seeds 1 to 10). The backlog is
the most write-backs waiting in any of the five runs.

.. table:: Specified rules against NUM_COLLECTORS, runs m1 and m2

   ================ ============== ============== ================ ============== ============== ============== ==============
   NUM_COLLECTORS   Model, run     Model, run     Model, run m2,   Model, run     Model, run     RTL, run m1    RTL, run m2
                    m1, lanes      m1, lanes      lanes ready      m2, lanes      m2, earlier    (mean)         (mean)
                    ready          that hold      (backlog)        that hold      rules
                    (backlog)
   ================ ============== ============== ================ ============== ============== ============== ==============
   2                0.586 (2)      0.586          0.584 (2)        0.584          0.419          0.585          not run
   3                0.761 (7)      0.761          0.764 (15)       0.757          0.570          0.760          0.763
   4                0.828 (13)     0.819          0.855 (1,742)    0.762          0.677          0.826          0.855
   5                0.866 (133)    0.829          0.905 (3,187)    0.753          0.750          0.865          0.901
   6                0.904 (1,097)  0.826          0.932 (3,814)    0.749          0.801          0.899          not run
   ================ ============== ============== ================ ============== ============== ============== ==============

The script ended with its own check failing and exit status 1::

   run.sh: FAIL four collectors below 0.8 operations per cycle

Every run of four collectors with lanes that hold is below 0.8, and the
check was left as it is. With lanes that hold no count from three to six
reaches 0.8 in run m2, and more collectors read lower, because their reads
leave the write-backs fewer bank cycles. With the testbench's lanes the
figures rise with the count only because the write-backs fall behind. The
peak stream gives 1.000 at a latency of four cycles. The RTL's latency run
gives four cycles and 1.000 at three, four and five collectors. With three
collectors the workload run fails its throughput check on the RTL (0.756
to 0.768), and with five it passes. protocol.m passed with 1,272,294 states
in 32 s and pipeline.m with 6,353,132 states in 203 s.

Four collectors remain the smallest count that passes the testbench's
workload run, but on release 1.2 no count sustains 0.8 once the write-backs
must keep up.

6. Commands
===========

The runs were made in a clone of commit 0367712 with its build folder
outside the clone, at most two threads at a time. The model of run m1 was
built from the same commit before the change::

   sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > build/cells_seq_lvt.v
   RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
       --top-module dawn_grf_tb -Mdir build/bench_obj build/cells_seq_lvt.v \
       models/fakeram_256x64.v models/fakeram7_64x28.v $RTL tb/grf_ref_model.sv tb/dawn_grf_tb.sv
   build/bench_obj/Vdawn_grf_tb +test=workload +seed=N +period_ns=1.111 +trace > build/traces/traceN.log
   build/bench_obj/Vdawn_grf_tb +test=latency +period_ns=1.111
   verilator --binary --timing -O2 -j 2 -Wno-WIDTH -Wno-INITIALDLY --top-module grf_cycle_top \
       -Mdir build/model-before/cycle_obj grf_cycle_model.sv grf_cycle_top.sv   # files of 0367712
   MODEL_BUILD_DIR=build/model-before bash model/cycle/replay.sh build/traces/traceN.log 4
   THREADS=2 MODEL_BUILD_DIR=build/model bash model/run.sh
   MODEL_BUILD_DIR=build/model bash model/cycle/replay.sh build/traces/traceN.log 4

For three and five collectors the testbench was copied outside the clone
with its instance line changed to ``dawn_grf #(.NUM_COLLECTORS(n)) dut
(``. For lanes that hold, the copy sets opnd_ready in its OPND_HIGH mode
to ``!lanes_hold || overdue_write_backs() <= 4``, where the function counts
the queued write-backs whose not_before is at most the next cycle, and the
runs add ``+lanes_hold``. Each copy was built as above with two threads in
about 6.5 minutes, and the testbench at four collectors in 7.3 minutes. rumur was
installed from its Debian package for ``run.sh``.

7. Not checked
==============

* The RTL at two and six collectors was not rebuilt. Its columns of
  section 5 are left empty.
* The runs with lanes that hold cannot be replayed, because
  ``replay.sh`` takes no opnd_ready from a trace. The model's path for a
  low opnd_ready is compared with the RTL's by the figure alone (0.762
  against 0.762).
* Release 1.1's RTL was not rebuilt. Its figures are those of run m1 and
  of the model of run m1, which followed it edge for edge.
* The model copies of section 4 were not turned into RTL, and no timing
  was judged for a larger pool.
* The testbench's other runs were not replayed, and the sign-off was not
  run. The testbench was built by hand as in run m1.
* The specification (sections 2.4, 9 and 14), the README, the integration
  notes, the Dawn-GRF reference models and design review rows R1 and R6
  still state run m1's model and release 1.1's figures, and the weakness
  of section 4 is not yet listed there.
