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
read_setup_budget $out_dir/setup_budget.txt
set_estimates
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_scenes "cts: shift mode before repair"

# The crossings get the margin of the functional paths and 5 ps more, since
# the two trees are extracted apart after routing. That extra is put on the
# crossings alone, as hold uncertainty between the two clocks on top of the
# constraints' 8 ps: with it on the whole repair (a 15 ps margin, up to
# release 1.0) every scan link within one clock took buffers for it too.
set hold_margin 10
set crossing_extra 5
set_clock_uncertainty -hold [expr {8 + $crossing_extra}] -from [get_clocks clk] -to [get_clocks rp_clk]
set_clock_uncertainty -hold [expr {8 + $crossing_extra}] -from [get_clocks rp_clk] -to [get_clocks clk]
repair_hold $hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes "cts: shift mode after repair"
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_shift.rpt
puts "cts: shift pass [expr {[clock seconds] - $start}] s"

global_connect
write_db $out_dir/$design.odb
