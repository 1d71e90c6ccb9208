# ----------------------------------------------------------------------------
# place.tcl  Scan insertion, placement and placed timing
# ----------------------------------------------------------------------------

source flow/load.tcl
read_db build/floorplan/$design.odb
read_libraries SS
set_estimates

set out_dir build/place
file mkdir $out_dir
set block [ord::get_db_block]

# SLVT is kept for timing repair after the clock tree, inside its 25% share
set_dont_use $dont_use
set_dont_use [get_lib_cells */$slvt_cells]

# Unmatched names in the constraints are errors here
utl::teeStringBegin
read_sdc constraints/${flow_constraints}_func.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $sdc_log]
if {$unmatched} { error "place: $unmatched constraints match nothing" }

# ============================================================================
# Scan flops
# ============================================================================
source flow/scan_swap.tcl

# ============================================================================
# Global placement
# ============================================================================
global_placement -timing_driven -routability_driven -density $place_density
source flow/scan_stitch.tcl

# ============================================================================
# Flow checks
# ============================================================================
check_setup -verbose > $out_dir/check_setup.rpt
set channel [open $out_dir/check_setup.rpt]
set setup_report [string trim [read $channel]]
close $channel
if {$setup_report ne ""} {
    puts $setup_report
    error "place: check_setup reports unconstrained or unclocked logic"
}

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} { error "place: $floating supply pins are not connected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"} {
    write_db $out_dir/${design}_global.odb
    puts "place: stopped after global placement"
    exit
}

# ============================================================================
# Buffering and legalization
# ============================================================================
# The resizer leaves nets under case analysis alone, so scan_en is released
# while ports are buffered and the design is repaired. That builds the
# scan-enable tree as well.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $out_dir/worst_paths.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/worst_endpoints.rpt
report_wns
report_tns
report_worst_slack -max
report_design_area

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    if {[string match $slvt_cells [$master getName]]} { incr slvt }
}
puts [format "place: %d instances without fill, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

write_db $out_dir/$design.odb
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/$design.png
