#!/bin/bash
# ----------------------------------------------------------------------------
# hazard_mutants.sh  Hazard bench against faults of the write-back pool
# ----------------------------------------------------------------------------
# Each mutant below is a fault of rtl/grf_wb.sv, made on a copy of rtl/.
# The script passes when the hazard bench passes on the unchanged copy and
# fails at least one test on every mutant. A mutant whose text is no longer
# in the RTL fails the script by name, since it then tests nothing. Every
# copy is built without the RTL's own assertions, so that a fault counts as
# caught only by the bench's checks, as in sign-off's mutant runs.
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
# one line), then its replacement. A fault of several edits repeats its name
# on each.
mutants=(
    "write_ignores_older"
    ' & ~rmw\[entry\] & ~blocked\[entry\];'
    ' \& ~rmw[entry];'

    "merge_read_before_older_write"
    ' & rmw\[entry\] & ~blocked\[entry\];'
    ' \& rmw[entry];'

    # The granted merge read is offered again at once as the write, which then
    # goes at the edge that loads the merge data into the lanes
    "write_before_merge_data"
    'assign write_goes  = write_stays & ~bank_entry\[bank\];'
    'assign write_goes  = (write_stays \& ~bank_entry[bank]) | (bank_entry[bank] \& rmw \& {ENTRIES{~bank_write[bank]}});'
    "write_before_merge_data"
    '(rmw\[entry\] ? read_slices\[entry\]'
    '(rmw[entry] \& ~granted[entry] ? read_slices[entry]'
    "write_before_merge_data"
    'bank_write\[bank\]   <= ~|(winner & rmw);'
    'bank_write[bank]   <= ~|(winner \& rmw \& ~granted);'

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

    # No merge read is chosen behind a granted one, so reads go every second
    # cycle at best
    "merge_reads_not_overlapped"
    'assign read_goes  = pick_read(read_ready & ~read_offered, '
    'assign read_goes  = pick_read(read_ready \& ~read_offered \& {ENTRIES{~|read_offered}}, '

    # Bank 3 offers entry 2 again in the cycle after writing it, which costs
    # one bank cycle and writes the same data
    "bank3_entry2_offered_after_write"
    'assign write_goes  = write_stays & ~bank_entry\[bank\];'
    "assign write_goes  = write_stays \\& ~(bank_entry[bank] \\& ~(ENTRIES'(bank == 3) << 2));"
)

# ============================================================================
# Unchanged RTL
# ============================================================================
failed=0
caught_by=""
cp -r rtl "$work/base"
HAZARD_ASSERT=off HAZARD_RTL=$work/base HAZARD_OUT=$out/base bash tests/hazard.sh > "$out/base.log" 2>&1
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
index=0
while [ $index -lt ${#mutants[@]} ]; do
    name=${mutants[index]}
    copy=$work/$name
    cp -r rtl "$copy"

    # Edits
    applies=1
    while [ $index -lt ${#mutants[@]} ] && [ "${mutants[index]}" = "$name" ]; do
        pattern=${mutants[index + 1]}
        replacement=${mutants[index + 2]}
        index=$((index + 3))
        matches=$(grep -c -- "$pattern" "$copy/grf_wb.sv")
        if [ "$matches" -ne 1 ]; then
            echo "hazard_mutants.sh: mutant $name no longer applies ($matches lines match '$pattern' in rtl/grf_wb.sv)"
            applies=0
            continue
        fi
        sed -i "s#$pattern#$replacement#" "$copy/grf_wb.sv"
    done
    if [ $applies -eq 0 ]; then
        failed=1
        continue
    fi
    if cmp -s rtl/grf_wb.sv "$copy/grf_wb.sv"; then
        echo "hazard_mutants.sh: mutant $name changed nothing"
        failed=1
        continue
    fi
    diff rtl/grf_wb.sv "$copy/grf_wb.sv" > "$out/$name.diff"

    # Run
    HAZARD_ASSERT=off HAZARD_RTL=$copy HAZARD_OUT=$out/$name bash tests/hazard.sh > "$out/$name.log" 2>&1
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
