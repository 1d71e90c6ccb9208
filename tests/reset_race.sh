#!/bin/bash
# ----------------------------------------------------------------------------
# reset_race.sh  No core reset term in register-port completion
# ----------------------------------------------------------------------------
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

regs=$(realpath -m "${RESET_RACE_REGS:-rtl/grf_regs.sv}")
work=$root/build/reset_race/$(basename "$regs" .sv)

for tool in yosys python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL reset_race: $tool is not installed"
        exit 1
    fi
done
if [ ! -f build/kit/manifest.txt ]; then
    echo "FAIL reset_race: no kit in build/kit (make kit)"
    exit 1
fi
if [ ! -f "$regs" ]; then
    echo "FAIL reset_race: $regs not found"
    exit 1
fi

# ============================================================================
# Scratch tree
# ============================================================================
# flow/synth.tcl reads flow/, build/kit and design.json from its working
# folder and writes build/synth there, so it runs in a folder of its own.
rm -rf "$work"
mkdir -p "$work/build"
ln -s "$root/flow" "$work/flow"
ln -s "$root/build/kit" "$work/build/kit"

if ! python3 - "$regs" "$work/design.json" <<'EOF'
import json, os, sys
regs, out = sys.argv[1:]
description = json.load(open("design.json"))
files = [os.path.abspath(name) for name in description["files"]]
names = [os.path.basename(name) for name in files]
if names.count("grf_regs.sv") != 1:
    sys.exit("design.json does not list grf_regs.sv once")
files[names.index("grf_regs.sv")] = regs
description["files"] = files
json.dump(description, open(out, "w"), indent=2)
EOF
then
    echo "FAIL reset_race: design.json not read"
    exit 1
fi

# ============================================================================
# Synthesis and cone check
# ============================================================================
echo "reset_race: synthesis of $(realpath --relative-to="$root" "$regs") in $work"
if ! (cd "$work" && DESIGN_JSON=$work/design.json YOSYS_MAX_THREADS=1 yosys -q -l yosys.log -c "$root/tests/reset_race.tcl" > /dev/null 2>&1); then
    grep -m 10 "ERROR" "$work/yosys.log"
    echo "FAIL reset_race: synthesis failed, see $work/yosys.log"
    exit 1
fi

python3 tests/reset_race.py "$work"
