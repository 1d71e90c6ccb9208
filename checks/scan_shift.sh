#!/bin/bash
# ----------------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of the final netlist
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/views/dawn_grf.v}
work=build/checks/scan_shift
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell
chains=8
mkdir -p $work

if [ ! -f "$netlist" ]; then
    echo "FAIL scan_shift: $netlist does not exist"
    exit 1
fi

# Chain lengths and inversions as stitched in the netlist
if ! tclsh checks/scan_chains.tcl "$netlist" $work/scan_chains.svh $chains; then
    echo "FAIL scan_shift: the chains of $netlist cannot be traced"
    exit 1
fi

# The kit ships RVT models only, so each flavour gets a renamed copy under
# build/ (RVT itself, which the ECO may use, keeps its names). Flop and latch
# outputs get 50 ps there, because the clock buffers have no delay and would
# otherwise race the shifted data.
for flavour in L SL R; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' \
            $cells/asap7sc7p5t_${group}_RVT_TT_*.v > $work/cells_${group}_$flavour.v
    done
done

if ! iverilog -g2012 -s scan_shift_tb -I $work -o $work/scan_shift.vvp \
        checks/scan_shift_tb.sv "$netlist" models/*.v $work/cells_*.v > $work/compile.log 2>&1; then
    grep -v "ifnone" $work/compile.log | head -20
    echo "FAIL scan_shift: the netlist does not compile"
    exit 1
fi
vvp -n $work/scan_shift.vvp | tee $work/simulation.log
grep -q "^PASS scan_shift" $work/simulation.log
