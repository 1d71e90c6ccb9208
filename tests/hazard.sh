#!/bin/bash
# ----------------------------------------------------------------------------
# hazard.sh  Build and run the write-back hazard bench
# ----------------------------------------------------------------------------
# The bench checks the write-back rules of the interface specification
# (sections 7 and 8) and of the block specification (sections 2 and 3) at the
# ports of dawn_grf. It is built with the sign-off bench's Verilator options.
# A failed or hung test exits with 1, a failed build with 2.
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

# HAZARD_ASSERT=off leaves out the RTL's own assertions, because sign-off
# simulates its mutants without them.
assert_option=""
if [ "${HAZARD_ASSERT:-on}" = "off" ]; then
    assert_option="--no-assert"
fi
verilator --binary --timing --timescale 1ns/1ps -j 3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique $assert_option \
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
