#!/bin/bash
# ----------------------------------------------------------------------------
# hazard_mutants.sh  Hazard bench against faults of the write-back pool
# ----------------------------------------------------------------------------
# Each mutant below is one edit of rtl/grf_wb.sv, made on a copy of rtl/.
# The script passes when the hazard bench passes on the unchanged copy and
# fails at least one test on every mutant. A mutant whose text is no longer
# in the RTL fails the script by name, since it then tests nothing.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${HAZARD_OUT:-$root/build/hazard_mutants}
work=$(mktemp -d /tmp/hazard_mutants.XXXXXX)
trap 'rm -rf "$work"' EXIT
mkdir -p "$out"

# ============================================================================
# Mutants
# ============================================================================
# Name, then the text searched for (a sed pattern that must match exactly
# one line), then its replacement.
mutants=(
    "write_ignores_older"
    ' & ~reading\[entry\] & ~blocked\[entry\];'
    ' \& ~reading[entry];'

    "merge_read_before_older_write"
    ' & rmw\[entry\] & ~blocked\[entry\];'
    ' \& rmw[entry];'

    "write_before_merge_data"
    ' & ~rmw\[entry\] & ~reading\[entry\] & ~blocked'
    ' \& ~rmw[entry] \& ~blocked'

    "freed_at_merge_read"
    'end else if (granted\[entry\] & ~rmw\[entry\]) begin'
    'end else if (granted[entry]) begin'

    "valid_cleared_before_grant"
    'end else if (granted\[entry\] & ~rmw\[entry\]) begin'
    'end else if (write_ready[entry]) begin'

    "valid_set_a_cycle_late"
    'if (alloc\[entry\]) begin$'
    "if (1'b0) begin"

    "same_granule_pair_lost"
    'same_pair <= same_granule\[second\];'
    "same_pair <= 1'b0;"

    "merge_reads_not_overlapped"
    'assign read_pool = \(.*\);$'
    'assign read_pool = (\1) \& {ENTRIES{~|reading}};'
)

# ============================================================================
# Unchanged RTL
# ============================================================================
failed=0
caught_by=""
cp -r rtl "$work/base"
HAZARD_RTL=$work/base HAZARD_OUT=$out/base bash tests/hazard.sh > "$out/base.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    echo "hazard_mutants.sh: the unchanged RTL does not pass (exit $status), see $out/base.log"
    grep "FAILED\|BENCH FAIL" "$out/base.log" | head -10
    failed=1
else
    echo "hazard_mutants.sh: unchanged RTL passes every test"
fi

# ============================================================================
# One run for each mutant
# ============================================================================
for ((index = 0; index < ${#mutants[@]}; index += 3)); do
    name=${mutants[index]}
    pattern=${mutants[index + 1]}
    replacement=${mutants[index + 2]}
    copy=$work/$name
    cp -r rtl "$copy"

    matches=$(grep -c -- "$pattern" "$copy/grf_wb.sv")
    if [ "$matches" -ne 1 ]; then
        echo "hazard_mutants.sh: mutant $name no longer applies ($matches lines match '$pattern' in rtl/grf_wb.sv)"
        failed=1
        continue
    fi
    sed -i "s#$pattern#$replacement#" "$copy/grf_wb.sv"
    if cmp -s rtl/grf_wb.sv "$copy/grf_wb.sv"; then
        echo "hazard_mutants.sh: mutant $name changed nothing"
        failed=1
        continue
    fi
    diff rtl/grf_wb.sv "$copy/grf_wb.sv" > "$out/$name.diff"

    HAZARD_RTL=$copy HAZARD_OUT=$out/$name bash tests/hazard.sh > "$out/$name.log" 2>&1
    status=$?
    caught=$(grep -o '^hazard.sh: [a-z_]* FAILED' "$out/$name.log" | awk '{print $2}' | tr '\n' ' ')
    caught_by="$caught_by $caught"
    case $status in
        0)
            echo "hazard_mutants.sh: mutant $name survived every test"
            failed=1
            ;;
        1)
            echo "hazard_mutants.sh: mutant $name caught by: $caught"
            ;;
        *)
            echo "hazard_mutants.sh: mutant $name did not build (exit $status), see $out/$name.log"
            failed=1
            ;;
    esac
done

# Every test must catch at least one mutant
for test in partial_chain read_in_flight drain_one_bank; do
    if ! echo "$caught_by" | grep -qw "$test"; then
        echo "hazard_mutants.sh: test $test caught no mutant"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "hazard_mutants.sh: FAILED"
    exit 1
fi
echo "hazard_mutants.sh: every mutant caught"
