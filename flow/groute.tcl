# ----------------------------------------------------------------------------
# groute.tcl  Global routing and routed-estimate timing
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scenes.tcl

set out_dir build/groute
file mkdir $out_dir
set start [clock seconds]

read_db build/cts/$design.odb
read_scenes func {SS FF}
set ::clock_tree_built 1
read_mode_sdc func
release_scan_enable

# Input hold margin. On run t1 the lane write data missed hold at FF by up
# to 5.3 ps after extraction (43 endpoints into entry_data) with the 10 ps
# margin below, which the scan chains need to stay free of buffers. The
# input ports' minimum delays are therefore taken 12 ps further below the
# specification's 0 here, in the flow only; the SDC itself is unchanged.
set port_hold_margin 12
foreach {ports outside} [list $::dispatch_inputs $::clk_outside $::operation_inputs $::clk_outside \
                              $::lane_inputs $::clk_outside $::register_inputs $::rp_clk_outside] {
    set_input_delay {*}$outside -min [expr {-$port_hold_margin}] $ports
}
# wb_slot feeds the write-back entries' slot registers behind their clock
# gate, whose clock came 40 ps after the register that the port delays
# refer to on run t3 (that register is chosen afresh in every session).
# Sign-off then read their hold at -9.5 to -14.2 ps (run s3), which the ECO
# had to mend from the clock side. Their setup slack is over 500 ps, so
# those four ports get the gate's 40 ps on top.
set_input_delay {*}$::clk_outside -min [expr {-$port_hold_margin - 40}] [get_ports {wb_slot[*]}]

# SRAM input setup is judged with the allowance of flow/sram_clock.tcl
source flow/sram_clock.tcl
apply_sram_clock_allowance func

set_estimates
set_dont_use $dont_use

# ============================================================================
# Layers
# ============================================================================
# set_estimates keeps signals on M2 to M7 and clocks on M4 to M7, M1 being
# left to the cell pins. The adjustments hold back what global routing does
# not see: M2 carries the pin access of the dense rows between the M1 and M2
# rails, M3 the vias up from it, and M4 the pins of all 20 macros and of the
# east edge. The first routes of the placed block used 37% of M2, 34% of M3
# and M4 and at most 24% above, with no overflow, so these reserves leave the
# detailed router room without pushing wires onto the long layers.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

# ============================================================================
# Global route
# ============================================================================
pin_access
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes "groute: before repair"

# ============================================================================
# Timing repair
# ============================================================================
set hold_margin 10
# Routed slews came out up to 18% over the global-route estimate on run t1
# (a 130-load net reached 0.376 ns at SS against the 0.32 ns limit), so the
# slew and capacitance limits are repaired with margins here. On run t3 a
# margin of 20% was not enough: an INVx1 driving 100 um of wire to four
# placement buffers read 0.246 ns on this estimate and 0.387 ns on the
# final extraction (wire capacitance 16.6 fF estimated, 26.9 fF extracted),
# and after the ECO six pins stayed over the limit (run s4). With 40% the
# repair aims at 0.192 ns, which covers that ratio of 1.57.
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 20
repair_timing -setup -verbose

# Setup repair removes buffers and hands their loads to the net ahead of
# them, after the slew repair above has run. On run c2 that left a BUFx5
# with 78 loads (59 at placement) that met the limit only after load swaps
# on the routed block, so the slew repair runs again on what setup left.
repair_design -slew_margin 40 -cap_margin 20
repair_hold $hold_margin 40 global_routing
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -global_routing
report_scenes "groute: after repair"
report_clock_pin_slews "groute: clock pins"
report_clocks
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $out_dir/worst_path.rpt
report_design_area

puts "groute: [expr {[clock seconds] - $start}] s"

# Clock and repair buffers came in after the last connect. The shift pass
# (groute_shift.tcl) reads this database and writes the stage's own.
write_setup_budget $out_dir/setup_budget.txt
global_connect
write_db $out_dir/${design}_func.odb
