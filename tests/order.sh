#!/bin/bash
# ----------------------------------------------------------------------------
# order.sh  Build and run the request-order bench
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=${1:-run}
if [ "$mode" != "run" ] && [ "$mode" != "planted" ]; then
    echo "order.sh: unknown mode $mode (run or planted)"
    exit 2
fi
rtl_dir=$(realpath -m "${ORDER_RTL:-$root/rtl}")
out=$(realpath -m "${ORDER_OUT:-$root/build/order}")
period=${PERIOD_NS:-1.111}
tests="release_before_grant regport_reset held_release_before_grant other_release_before_grant"
mkdir -p "$out"

# Builds the bench on the RTL folder $1 into the folder $2
build_bench() {
    local sources=""
    local file
    for file in $files; do
        if [ ! -f "$1/$(basename "$file")" ]; then
            echo "order.sh: $1/$(basename "$file") not found"
            return 1
        fi
        sources="$sources $1/$(basename "$file")"
    done
    mkdir -p "$2"
    verilator --binary --timing --timescale 1ns/1ps -j 3 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique \
        --Mdir "$2/obj" --top-module grf_order_tb -o order_bench \
        models/fakeram_256x64.v models/fakeram7_64x28.v "$out/cells_seq_lvt.v" $sources tests/grf_order_tb.sv \
        > "$2/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$2/obj/order_bench" ]; then
        echo "order.sh: build failed, see $2/build.log"
        tail -20 "$2/build.log"
        return 1
    fi
}

# Runs test $1 on the bench in folder $2. Returns 0 when it passes, 1 when
# it ends with failed checks, and 2 when it hangs, crashes or ends early.
run_test() {
    local log=$2/$1.log
    local status
    local last
    timeout 120 "$2/obj/order_bench" +test=$1 +period_ns=$period > "$log" 2>&1
    status=$?
    grep "^$1:" "$log"
    # Lines that start with "- " are the simulator's own report after $finish
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "order.sh: $1 passed"
        return 0
    fi
    echo "order.sh: $1 FAILED (exit $status), see $log"
    grep -m 12 "BENCH FAIL" "$log"
    if [ $status -eq 0 ] && [[ "$last" =~ ^BENCH\ FAIL:\ [0-9]+\ of ]]; then
        return 1
    fi
    return 2
}

# Copies the RTL into $1 and applies the sed edit $4 to file $2, in which
# exactly one line must match the target pattern $3
plant() {
    rm -rf "$1"
    mkdir -p "$1"
    cp "$rtl_dir"/*.sv "$1"/ || return 1
    local count
    count=$(grep -c -- "$3" "$1/$2")
    if [ "$count" -ne 1 ]; then
        echo "order.sh: '$3' matches $count lines of $2, expected 1"
        return 1
    fi
    sed -i "$4" "$1/$2"
    if cmp -s "$rtl_dir/$2" "$1/$2"; then
        echo "order.sh: $2 unchanged by the planting"
        return 1
    fi
    diff "$rtl_dir/$2" "$1/$2"
    return 0
}

# ============================================================================
# Sources
# ============================================================================
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "order.sh: design.json not read"
    exit 2
}
# The kit ships RVT models only, and the clock gates and reset flops are the
# same functions in LVT, so a renamed copy goes into the build folder.
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cells" ]; then
    echo "order.sh: kit cell models not found at $cells"
    exit 2
fi
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells" > "$out/cells_seq_lvt.v"

# ============================================================================
# Tests on the RTL
# ============================================================================
# A failed or hung test exits with 1, a failed build with 2.
if [ "$mode" = "run" ]; then
    build_bench "$rtl_dir" "$out/bench" || exit 2
    failed=0
    for test in $tests; do
        run_test $test "$out/bench" || failed=1
    done
    if [ $failed -ne 0 ]; then
        echo "order.sh: FAILED"
        exit 1
    fi
    echo "order.sh: all tests passed"
    exit 0
fi

# ============================================================================
# Planted faults
# ============================================================================
# Each test must fail on a copy of the RTL that holds its fault. In the
# allocator a release is again not decided in the cycle of the found run,
# and a release of the dispatched slot no longer drops that run either; for
# the test with a release of another slot, only the first of the two. In
# the register port the held request again loads the pins in every rp_clk
# cycle of a port reset. In the allocator a release of the dispatched slot,
# held by an operation of that slot, again neither stops a search from
# starting nor drops the found run. A planting that does not apply exits with 2.
planted=$out/planted
missed=0

plant "$planted/release_before_grant/rtl" grf_alloc.sv '^  assign deciding .* | (state == FOUND)' \
    '/^  assign deciding /s/ | (state == FOUND)//; s/(release_idle | release_requested)/release_idle/; s/ & ~release_requested;/;/' || exit 2
plant "$planted/held_release_before_grant/rtl" grf_alloc.sv '^  assign found_dropped .*release_requested' \
    's/ & ~take_release & ~release_presented;/ \& ~take_release;/; s/(width_bad | regs_bad | slot_live)/(width_bad | regs_bad | (slot_live \& ~release_presented))/; s/(release_idle | release_requested)/release_idle/; s/ & ~release_requested;/;/' || exit 2
plant "$planted/other_release_before_grant/rtl" grf_alloc.sv '^  assign deciding .* | (state == FOUND)' \
    '/^  assign deciding /s/ | (state == FOUND)//' || exit 2
plant "$planted/regport_reset/rtl" grf_regport.sv '\.enable      (take),' \
    's/\.enable      (take),/.enable      (take | ~rp_reset_n),/' || exit 2

for test in $tests; do
    build_bench "$planted/$test/rtl" "$planted/$test" || exit 2
    run_test $test "$planted/$test"
    case $? in
        0)
            echo "order.sh: $test passed on its planted fault"
            missed=1
            ;;
        1)
            echo "order.sh: $test caught its planted fault"
            ;;
        *)
            echo "order.sh: $test ended without a verdict on its planted fault"
            missed=1
            ;;
    esac
done

if [ $missed -ne 0 ]; then
    echo "order.sh: planted faults FAILED"
    exit 1
fi
echo "order.sh: every planted fault caught"
