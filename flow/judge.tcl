# ----------------------------------------------------------------------------
# judge.tcl  Worst paths of one mode and one corner on a stage database
# ----------------------------------------------------------------------------
# A flow change is judged at the clock tree and at global route, one mode
# and one corner a session as sign-off reads them, before anything is
# routed. The clock-tree database is timed on placement estimates, the
# global-route one on its global routes.
#
# JUDGE_DB      the stage database (build/cts/dawn_grf.odb or build/groute/...)
# JUDGE_MODE    func or shift
# JUDGE_CORNER  SS, TT or FF
# JUDGE_OUT     the folder for the report (judge_MODE_CORNER.rpt)

source flow/load.tcl
source flow/scenes.tcl

foreach name {JUDGE_DB JUDGE_MODE JUDGE_CORNER JUDGE_OUT} {
    if {![info exists ::env($name)]} { error "judge: $name is not set" }
}
set layout $::env(JUDGE_DB)
set mode   $::env(JUDGE_MODE)
set corner $::env(JUDGE_CORNER)
set out    $::env(JUDGE_OUT)
if {![file exists $layout]} { error "judge: $layout does not exist" }
file mkdir $out

read_db $layout
read_scenes $mode [list $corner]
set_estimates
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_mode_sdc $mode
set_propagated_clock [all_clocks]
if {[string match *groute* $layout]} {
    estimate_parasitics -global_routing
    set basis "global routes"
} else {
    estimate_parasitics -placement
    set basis "placement estimates"
}

set report $out/judge_${mode}_$corner.rpt
set handle [open $report w]
puts $handle "# judge.tcl: $layout, mode $mode, corner $corner, parasitics from $basis"
foreach {side label} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    set tns [sta::total_negative_slack_cmd $side]
    # The worst path of every group, and the worst of those
    set path ""
    foreach candidate [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    set start ""
    set end ""
    if {$path ne ""} {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
    }
    set line [format "%s %s %s worst %+.2f ps tns %.1f ps from %s to %s" \
        $mode $corner $label [expr {1e12 * $slack}] [expr {1e12 * $tns}] $start $end]
    puts $handle $line
    puts "judge: $line"
}
close $handle
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
