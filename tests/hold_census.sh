#!/bin/bash
# ----------------------------------------------------------------------------
# hold_census.sh  The hold-cell census on cases with a known answer
# ----------------------------------------------------------------------------
# checks/hold_census.tcl must put one cell in each of its seven classes on
# the classes case, and fail on a hold cell that drives nothing, on a
# missing layout and on a stage database that does not exist. The cases
# are written by tests/cases/hold_census_cases.py. Needs the kit (make kit).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=tests/cases
failed=0
log=/tmp/hold_census.$$.log


expect() {
    local want=$1 label=$2
    shift 2
    env "$@" openroad -no_init -exit checks/hold_census.tcl > $log 2>&1
    local got=$?
    if [ "$got" -eq "$want" ]; then
        echo "hold_census.sh: $label: exit $got as expected"
    else
        echo "hold_census.sh: $label: exit $got, expected $want"
        tail -20 $log
        failed=1
    fi
}

expect 0 "one cell of each class" CENSUS_DB=$cases/hold_census_classes.def
for class in sram_pin input_port output_port scan_link one_branch across sram_read; do
    if ! grep -Eq "^  $class +1 +1\$" $log; then
        echo "hold_census.sh: class $class not counted once"
        failed=1
    fi
done
grep -Eq "^  all +7 +7\$" $log || { echo "hold_census.sh: total not 7"; failed=1; }
expect 1 "a hold cell that drives nothing" CENSUS_DB=$cases/hold_census_dangling.def
grep -q "hold8 (no sink)" $log || { echo "hold_census.sh: hold8 not named as unclassified"; failed=1; }
expect 1 "a missing layout" CENSUS_DB=$cases/no_such.def
expect 1 "a missing stage database" CENSUS_DB=$cases/hold_census_classes.def CENSUS_STAGES=cts=$cases/no_such.odb
rm -f $log

if [ "$failed" -ne 0 ]; then
    echo "hold_census.sh: FAILED"
    exit 1
fi
echo "hold_census.sh: all cases as expected"
