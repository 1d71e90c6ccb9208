# ----------------------------------------------------------------------------
# cts_shift.tcl  Shift-mode hold repair after the clock tree
# ----------------------------------------------------------------------------
# The shift mode clocks clk and rp_clk in phase from one source, so the
# register-port crossings (the read data into rp_rdata, the request level
# into its synchronizer) are timed there as synchronous paths, while the
# functional mode bounds them by max delay alone. One session holds one mode,
# so this pass follows cts.tcl in a session of its own and repairs hold only:
# at the shift period setup has microseconds to spare.

source flow/load.tcl
source flow/scenes.tcl

set out_dir build/cts
set start [clock seconds]

read_db $out_dir/${design}_func.odb
read_scenes shift {SS FF}
set ::clock_tree_built 1
read_mode_sdc shift
set_estimates
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_scenes "cts: shift mode before repair"

# The crossings get the margin of the functional paths and a few picoseconds
# more, since the two trees are extracted apart after routing.
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes "cts: shift mode after repair"
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_shift.rpt
puts "cts: shift pass [expr {[clock seconds] - $start}] s"

global_connect
write_db $out_dir/$design.odb
