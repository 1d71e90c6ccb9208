#!/bin/bash
# ----------------------------------------------------------------------------
# judge.sh  Both modes at three corners and the hold-cell census of a stage
# ----------------------------------------------------------------------------
# flow/judge.sh STAGE  with STAGE cts or groute: six sessions of
# flow/judge.tcl side by side, one thread each, then checks/hold_census.tcl
# with the passes of the clock-tree and global-route stages. Writes
# build/judge/STAGE/ and prints the summary; fails if any session fails.
set -u
stage=$1
build=${BUILD:-build}
design=dawn_grf
case $stage in
    cts)    db=$build/cts/$design.odb ;;
    groute) db=$build/groute/$design.odb ;;
    *) echo "judge.sh: stage is cts or groute"; exit 2 ;;
esac
out=$build/judge/$stage
mkdir -p $out
pids=()
for mode in func shift; do
    for corner in SS TT FF; do
        THREADS=1 JUDGE_DB=$db JUDGE_MODE=$mode JUDGE_CORNER=$corner JUDGE_OUT=$out \
            openroad -no_init -exit -log $out/judge_${mode}_$corner.log flow/judge.tcl > /dev/null 2>&1 &
        pids+=($!)
    done
done
stages="cts_func=$build/cts/${design}_func.odb cts_shift=$build/cts/$design.odb"
[ "$stage" = groute ] && stages="$stages groute=$build/groute/${design}_func.odb groute_shift=$build/groute/$design.odb"
CENSUS_DB=$db CENSUS_STAGES="$stages" CENSUS_OUT=$out/hold_census.txt \
    openroad -no_init -exit -log $out/hold_census.log checks/hold_census.tcl > /dev/null 2>&1
status=$?
for pid in "${pids[@]}"; do wait $pid || status=1; done
grep -h "^judge:" $out/judge_*.log
sed -n '/^hold_census:/,$p' $out/hold_census.log | grep -v "^\[" 
exit $status
