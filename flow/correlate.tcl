# ----------------------------------------------------------------------------
# correlate.tcl  Slack of every endpoint in one mode and corner, for comparison
# ----------------------------------------------------------------------------
# Writes the worst setup and hold slack of every timing endpoint of a
# database, so that two readings of the same paths can be set side by side
# (tests/slack_compare.py): the flow's estimate at a stage against the
# extracted signed database, or one SPEF against another.
#
# CORR_DB      the database
# CORR_MODE    func or shift
# CORR_CORNER  SS, TT or FF
# CORR_SPEF    optional SPEF for the corner; without it the parasitics are
#              estimated (global routes on a global-route database,
#              placement otherwise)
# CORR_OUT     the slack file to write
# CORR_PATHS   optional endpoints whose worst hold path is written in full
#              beside the slack file (.paths)

source flow/load.tcl
source flow/scenes.tcl
# The ECO stage swaps cells to RVT twins, whose Liberty lies apart: without
# it every path through a swapped cell goes untimed
if {[file exists build/kit_eco/manifest.txt]} { source flow/eco_kit.tcl }

foreach name {CORR_DB CORR_MODE CORR_CORNER CORR_OUT} {
    if {![info exists ::env($name)]} { error "correlate: $name is not set" }
}
set layout $::env(CORR_DB)
set mode   $::env(CORR_MODE)
set corner $::env(CORR_CORNER)
set out    $::env(CORR_OUT)
if {![file exists $layout]} { error "correlate: $layout does not exist" }

read_db $layout
read_scenes $mode [list $corner]
set_estimates
set_wire_rc -clock -layer M5
if {[info exists ::env(CORR_SPEF)] && $::env(CORR_SPEF) ne ""} {
    if {![file exists $::env(CORR_SPEF)]} { error "correlate: $::env(CORR_SPEF) does not exist" }
    read_spef $::env(CORR_SPEF)
    set basis "SPEF $::env(CORR_SPEF)"
} elseif {[string match *groute* $layout]} {
    estimate_parasitics -global_routing
    set basis "global routes"
} else {
    estimate_parasitics -placement
    set basis "placement estimates"
}
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]

# The port budgets' reference registers, as the SDC chose them here
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] { lappend references $key }

set handle [open $out w]
puts $handle "# correlate.tcl: $layout, mode $mode, corner $corner, parasitics from $basis"
puts $handle "# reference registers: $references"
puts $handle "# endpoint setup_ps hold_ps"
set count 0
sta::worst_slack_cmd max
foreach vertex_pin [sta::endpoints] {
    set pin $vertex_pin
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "" && $hold eq ""} continue
    puts $handle "[get_full_name $pin] $setup $hold"
    incr count
}
close $handle
puts "correlate: $count endpoints written to $out ($basis)"

if {[info exists ::env(CORR_PATHS)]} {
    set handle [open $out.paths w]
    close $handle
    foreach name $::env(CORR_PATHS) {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "correlate: no pin or port $name" }
        report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap} -digits 2 >> $out.paths
    }
}
