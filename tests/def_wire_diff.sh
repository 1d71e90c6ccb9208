#!/bin/bash
# ----------------------------------------------------------------------------
# def_wire_diff.sh  The ECO wire comparison on cases with a known answer
# ----------------------------------------------------------------------------
# tests/def_wire_diff.py must pass wires written in another order, fail a
# net with a moved wire unless the net is allowed, compare only the nets
# named with --only (a named net missing from either file fails), and
# refuse a statement that it does not read.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=tests/cases
failed=0

expect() {
    local want=$1 label=$2
    shift 2
    python3 tests/def_wire_diff.py "$@" > /tmp/def_wire_diff.$$.log 2>&1
    local got=$?
    if [ "$got" -eq "$want" ]; then
        echo "def_wire_diff.sh: $label: exit $got as expected"
    else
        echo "def_wire_diff.sh: $label: exit $got, expected $want"
        cat /tmp/def_wire_diff.$$.log
        failed=1
    fi
    rm -f /tmp/def_wire_diff.$$.log
}

expect 0 "same file" $cases/eco_wires_before.def $cases/eco_wires_before.def
expect 0 "wires in another order" $cases/eco_wires_before.def $cases/eco_wires_reordered.def
expect 1 "a moved wire" $cases/eco_wires_before.def $cases/eco_wires_moved.def
expect 0 "a moved wire on an allowed net" $cases/eco_wires_before.def $cases/eco_wires_moved.def --allow c
expect 0 "--only an unchanged net" $cases/eco_wires_before.def $cases/eco_wires_moved.def --only a
expect 1 "--only the moved net" $cases/eco_wires_before.def $cases/eco_wires_moved.def --only c
expect 1 "--only a net in neither file" $cases/eco_wires_before.def $cases/eco_wires_moved.def --only no_such_net
expect 2 "--only with --allow" $cases/eco_wires_before.def $cases/eco_wires_moved.def --only a --allow c
expect 2 "an unknown statement" $cases/eco_wires_before.def $cases/eco_wires_unknown.def
expect 2 "a missing file" $cases/eco_wires_before.def $cases/no_such.def

if [ "$failed" -ne 0 ]; then
    echo "def_wire_diff.sh: FAIL"
    exit 1
fi
echo "def_wire_diff.sh: PASS"
