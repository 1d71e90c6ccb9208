#!/bin/bash
# ----------------------------------------------------------------------------
# kit.sh  Run-time ASAP7 kit copy without withdrawn shapes
# ----------------------------------------------------------------------------
set -euo pipefail

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
kit=${1:-build/kit}

rm -rf "$kit"
mkdir -p "$kit"/lef "$kit"/lib "$kit"/gds "$kit"/klayout "$kit"/openroad "$kit"/rcx

# Technology and cell LEF
cp "$platform"/lef/asap7_tech_1x_201209.lef "$kit"/lef/
for flavour in L SL; do
    cp "$platform"/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef "$kit"/lef/
    cp "$platform"/gds/asap7sc7p5t_28_${flavour}_220121a.gds "$kit"/gds/
done

# Cell Liberty
for flavour in LVT SLVT; do
    for corner in SS TT FF; do
        for group in AO_${flavour}_${corner}_nldm_211120 INVBUF_${flavour}_${corner}_nldm_220122 \
                     OA_${flavour}_${corner}_nldm_211120 SIMPLE_${flavour}_${corner}_nldm_211120; do
            gzip -dc "$platform"/lib/NLDM/asap7sc7p5t_${group}.lib.gz > "$kit"/lib/asap7sc7p5t_${group}.lib
        done
        cp "$platform"/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib "$kit"/lib/
    done
done

# SRAM macros of the new release
for macro in fakeram_256x64 fakeram7_64x28; do
    cp "$platform"/lef/$macro.lef "$kit"/lef/
    cp "$platform"/lib/NLDM/$macro.lib "$kit"/lib/
done

# Placement, extraction and viewer set-up
cp "$platform"/openRoad/make_tracks.tcl "$platform"/openRoad/tapcell.tcl "$kit"/openroad/
cp "$platform"/setRC.tcl "$kit"/openroad/
cp "$platform"/rcx_patterns.rules "$kit"/rcx/
cp "$platform"/KLayout/asap7.lyp "$kit"/klayout/

# The stock layer set-up names one LEF relative to the DEF, so streaming from
# another folder drops vias. Point it at every LEF of the kit by absolute path.
lef_files=""
for lef in "$(cd "$kit" && pwd)"/lef/*.lef; do
    lef_files="$lef_files<lef-files>$lef</lef-files>"
done
sed -e "s|<base-path>.*</base-path>|<base-path>$(cd "$kit" && pwd)/klayout/</base-path>|" \
    -e "s|<lef-files>.*</lef-files>|$lef_files|" \
    "$platform"/KLayout/asap7.lyt > "$kit"/klayout/asap7.lyt

# Withdrawn shape
if grep -rlq fakeram7_256x256 "$kit" || find "$kit" -name '*256x256*' | grep -q .; then
    echo "kit: fakeram7_256x256 found in $kit" >&2
    exit 1
fi

find "$kit" -type f | sort > "$kit"/manifest.txt
echo "kit: $(wc -l < "$kit"/manifest.txt) files in $kit"
