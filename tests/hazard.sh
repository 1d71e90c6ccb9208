#!/bin/bash
# ----------------------------------------------------------------------------
# hazard.sh  Build and run the write-back hazard bench
# ----------------------------------------------------------------------------
# tests/grf_hazard_tb.sv drives dawn_grf at its ports and checks the
# write-back rules of the interface specification (sections 7 and 8) and of
# the block specification (sections 2 and 3). Test partial_chain sends
# chains of partial write-backs to one granule and then reads it, and every
# lane must hold its newest value. Test read_in_flight reads a granule at the
# edge of its write-back and up to five edges later, and the operands must
# show the write-back. Test drain_one_bank fills the write-back pool from
# bank 0 and fails if the pool drains slower than one bank access a cycle.
#
# The bench is built with the sign-off bench's Verilator options. HAZARD_RTL
# takes the RTL from another folder, HAZARD_OUT sets the build folder and
# PERIOD_NS the clk period. The exit code is 1 for a failed or hung test and
# 2 when the bench cannot be built.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_dir=${HAZARD_RTL:-$root/rtl}
out=${HAZARD_OUT:-$root/build/hazard}
period=${PERIOD_NS:-1.111}
tests="partial_chain read_in_flight drain_one_bank"
mkdir -p "$out"

# Build
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "hazard.sh: design.json not read"
    exit 2
}
# The kit ships RVT models only, and the clock gates and reset flops are the
# same functions in LVT, so a renamed copy goes into the build folder.
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
    echo "hazard.sh: kit cell models not found at $cells"
    exit 2
fi
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$out/cells_seq_lvt.v"

sources=""
for file in $files; do
    sources="$sources $rtl_dir/$(basename "$file")"
done

verilator --binary --timing --timescale 1ns/1ps -j 3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique \
    --Mdir "$out/obj" --top-module grf_hazard_tb -o hazard_bench \
    models/fakeram_256x64.v models/fakeram7_64x28.v "$out/cells_seq_lvt.v" $sources tests/grf_hazard_tb.sv \
    > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/hazard_bench" ]; then
    echo "hazard.sh: build failed, see $out/build.log"
    tail -20 "$out/build.log"
    exit 2
fi

# Runs
failed=0
for test in $tests; do
    log=$out/$test.log
    timeout 60 "$out/obj/hazard_bench" +test=$test +period_ns=$period > "$log" 2>&1
    status=$?
    # Lines that start with "- " are the simulator's own report after $finish
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "hazard.sh: $test passed"
    else
        echo "hazard.sh: $test FAILED (exit $status), see $log"
        grep -m 12 "BENCH FAIL" "$log"
        failed=1
    fi
    grep "^$test:" "$log"
done

if [ $failed -ne 0 ]; then
    echo "hazard.sh: FAILED"
    exit 1
fi
echo "hazard.sh: all tests passed"
