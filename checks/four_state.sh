#!/bin/bash
# ----------------------------------------------------------------------------
# four_state.sh  Four-state RTL simulation of the resets
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

work=build/checks/four_state
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
mkdir -p $work

# The kit ships RVT models only. The clock gates and reset flops are the same
# functions in LVT, so the model names are changed in a copy under build/.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v > $work/cells_seq_lvt.v

# Files named on the command line replace the RTL
if [ $# -gt 0 ]; then
    sources=("$@")
else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

if ! iverilog -g2012 -s four_state_tb -o $work/four_state.vvp \
        checks/four_state_tb.sv "${sources[@]}" models/*.v $work/cells_seq_lvt.v > $work/compile.log 2>&1; then
    grep -v "sorry: constant selects\|ifnone" $work/compile.log | head -20
    echo "FAIL four_state: the RTL does not compile"
    exit 1
fi
vvp -n $work/four_state.vvp | tee $work/simulation.log
grep -q "^PASS four_state" $work/simulation.log
