#!/bin/bash
# ----------------------------------------------------------------------------
# no_withdrawn_shape.sh  No fakeram7_256x256 in any view
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

shape=fakeram7_256x256
design=dawn_grf

# Files named on the command line replace the build's views
if [ $# -gt 0 ]; then
    required=("$@")
    swept=()
else
    required=(build/kit build/synth/$design.v
              build/final/$design.def build/final/$design.gds
              build/eco/$design.def build/eco/$design.gds
              build/views/$design.v build/views/${design}_power.v build/views/$design.lef
              build/views/$design.gds build/views/${design}_func.sdc build/views/${design}_shift.sdc
              build/views/${design}_1g_func.sdc build/views/${design}_1g_shift.sdc)
    for corner in SS TT FF; do
        required+=(build/views/${design}_$corner.lib build/views/${design}_1g_$corner.lib
                   build/views/${design}_$corner.spef)
    done
    mapfile -t swept < <(find build/kit build/kit_eco build/synth build/floorplan build/place build/cts build/groute \
                              build/droute build/final build/eco_buffer build/views build/eco -type f \
                              \( -name '*.v' -o -name '*.def' -o -name '*.lef' -o -name '*.lib' \
                                 -o -name '*.gds' -o -name '*.spef' -o -name '*.sdc' -o -name '*.odb' \) 2>/dev/null)
fi

failed=0
checked=0
for path in "${required[@]}"; do
    if [ ! -e "$path" ]; then
        echo "FAIL no_withdrawn_shape: $path does not exist"
        failed=1
    fi
done
for path in "${required[@]}" "${swept[@]}"; do
    [ -e "$path" ] || continue
    checked=$((checked + 1))
    if grep -rlaF "$shape" "$path" > /dev/null 2>&1; then
        echo "FAIL no_withdrawn_shape: $shape in $(grep -rlaF "$shape" "$path" | head -3 | tr '\n' ' ')"
        failed=1
    fi
    if [ -n "$(find "$path" -name "*256x256*" 2>/dev/null)" ]; then
        echo "FAIL no_withdrawn_shape: file named after $shape under $path"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    exit 1
fi
echo "PASS no_withdrawn_shape: $checked views hold no $shape"
