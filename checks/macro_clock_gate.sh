#!/bin/bash
# ----------------------------------------------------------------------------
# macro_clock_gate.sh  RTL simulation of the SRAM macro clock gates
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

work=build/checks/macro_clock_gate
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
mkdir -p $work

for tool in iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL macro_clock_gate: $tool is not installed"
        exit 1
    fi
done

# The kit ships RVT models only. The clock gates and reset flops are the same
# functions in LVT, so the model names are changed in a copy under build/.
if ! sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > $work/cells_seq_lvt.v; then
    echo "FAIL macro_clock_gate: the cell models cannot be read"
    exit 1
fi

# Files named on the command line replace the RTL
if [ $# -gt 0 ]; then
    sources=("$@")
else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

if ! iverilog -g2012 -s macro_clock_gate_tb -o $work/macro_clock_gate.vvp \
        checks/macro_clock_gate_tb.sv "${sources[@]}" models/*.v $work/cells_seq_lvt.v > $work/compile.log 2>&1; then
    grep -v "sorry: constant selects\|ifnone" $work/compile.log | head -20
    echo "FAIL macro_clock_gate: the RTL does not compile"
    exit 1
fi

timeout 300 vvp -n $work/macro_clock_gate.vvp > $work/simulation.log 2>&1
cat $work/simulation.log
if ! grep -q "^PASS macro_clock_gate\|^FAIL macro_clock_gate" $work/simulation.log; then
    echo "FAIL macro_clock_gate: the simulation ended without a verdict"
    exit 1
fi
grep -q "^PASS macro_clock_gate" $work/simulation.log
