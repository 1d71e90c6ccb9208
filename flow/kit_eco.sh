#!/bin/bash
# ----------------------------------------------------------------------------
# kit_eco.sh  Run-time RVT views for the metal-free ECO
# ----------------------------------------------------------------------------
# The ECO stage slows hold paths by swapping LVT cells for their RVT twins,
# which share the footprint and the pins, so no wire changes. The RVT views
# are copied apart from build/kit, whose contents every stage depends on.
set -euo pipefail

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
kit=${1:-build/kit_eco}

rm -rf "$kit"
mkdir -p "$kit"/lef "$kit"/lib "$kit"/gds

cp "$platform"/lef/asap7sc7p5t_28_R_1x_220121a.lef "$kit"/lef/
cp "$platform"/gds/asap7sc7p5t_28_R_220121a.gds "$kit"/gds/
for corner in SS TT FF; do
    for group in AO_RVT_${corner}_nldm_211120 INVBUF_RVT_${corner}_nldm_220122 \
                 OA_RVT_${corner}_nldm_211120 SIMPLE_RVT_${corner}_nldm_211120; do
        gzip -dc "$platform"/lib/NLDM/asap7sc7p5t_${group}.lib.gz > "$kit"/lib/asap7sc7p5t_${group}.lib
    done
    cp "$platform"/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib "$kit"/lib/
done

if grep -rlq fakeram7_256x256 "$kit"; then
    echo "kit_eco: fakeram7_256x256 found in $kit" >&2
    exit 1
fi
find "$kit" -type f | sort > "$kit"/manifest.txt
echo "kit_eco: $(wc -l < "$kit"/manifest.txt) files in $kit"
