# ----------------------------------------------------------------------------
# report.tcl  Timing of one mode on a stage database
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scenes.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
set out_dir build/$stage

read_db $out_dir/$design.odb
read_scenes $mode {SS FF}
set_estimates
set_wire_rc -clock -layer M5

# Routed stages are extracted, the others estimated from placement or the
# global routes. Extraction alone leaves the timer on its estimates, so the
# parasitics go through a SPEF file.
if {$stage in {droute final eco}} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx/rcx_patterns.rules
    write_spef $out_dir/report.spef
    foreach corner {SS FF} { read_spef -corner $corner $out_dir/report.spef }
} elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_mode_sdc $mode
report_scenes "$stage: $mode mode"
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/setup_$mode.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_$mode.rpt
