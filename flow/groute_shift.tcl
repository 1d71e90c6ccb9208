# ----------------------------------------------------------------------------
# groute_shift.tcl  Shift-mode hold repair after global route
# ----------------------------------------------------------------------------
# The functional repair at global route resizes and moves cells that the
# shift mode times in phase across the two clocks. On run f2 the register
# port's read data lost 48 ps of clock-to-output from the placement estimate
# to the global routes, and regs_read_data[17] into rp_rdata[17] then missed
# shift hold by 8.9 ps at SS and 0.7 ps at FF. This pass repeats the shift
# repair of the clock-tree stage on the global routes, in a session of its
# own, and routes what it adds incrementally.

source flow/load.tcl
source flow/scenes.tcl

set out_dir build/groute
set start [clock seconds]

read_db $out_dir/${design}_func.odb
read_scenes shift {SS FF}
set_estimates
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_mode_sdc shift
read_setup_budget $out_dir/setup_budget.txt
set_dont_use $dont_use
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing
report_scenes "groute: shift mode before repair"

# The margins of the clock-tree stage's shift pass
set hold_margin 10
set crossing_extra 5
set_clock_uncertainty -hold [expr {8 + $crossing_extra}] -from [get_clocks clk] -to [get_clocks rp_clk]
set_clock_uncertainty -hold [expr {8 + $crossing_extra}] -from [get_clocks rp_clk] -to [get_clocks clk]
# The placement is legal already; legalizing first sets up the detailed
# placer, where each hold cell that repair_hold inserts is legalized
detailed_placement
global_route -start_incremental
repair_hold $hold_margin 10 global_routing
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion_shift.rpt

estimate_parasitics -global_routing
report_scenes "groute: shift mode after repair"
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_shift.rpt
puts "groute: shift pass [expr {[clock seconds] - $start}] s"

global_connect
write_guides $out_dir/$design.guide
write_db $out_dir/$design.odb
