# ----------------------------------------------------------------------------
# slack_classes.tcl  Setup endpoints of one mode and corner by class
# ----------------------------------------------------------------------------
# CLASS_DB      the stage database
# CLASS_MODE    func or shift
# CLASS_CORNER  SS, TT or FF
# CLASS_OUT     the report to write
# CLASS_LIMIT   optional, ps: endpoints under this slack are listed (default 111)

source flow/load.tcl
source flow/scenes.tcl
if {[file exists build/kit_eco/manifest.txt]} { source flow/eco_kit.tcl }

foreach name {CLASS_DB CLASS_MODE CLASS_CORNER CLASS_OUT} {
    if {![info exists ::env($name)]} { error "slack_classes: $name is not set" }
}
set layout $::env(CLASS_DB)
set mode   $::env(CLASS_MODE)
set corner $::env(CLASS_CORNER)
set out    $::env(CLASS_OUT)
set limit  111.0
if {[info exists ::env(CLASS_LIMIT)]} { set limit $::env(CLASS_LIMIT) }
if {![file exists $layout]} { error "slack_classes: $layout does not exist" }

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
set sta_recovery_removal_checks_enabled 1

# ============================================================================
# Classes
# ============================================================================
# An endpoint's class is read from its pin first; what is left is split by
# the worst path's start into input-port and register paths.
set classes {sram_data sram_control bank_gate_enable gate_enable output_port recovery input_port register}

proc endpoint_class {path} {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set pin [lindex [split $end /] end]
    if {[string first / $end] < 0} { return output_port }
    if {$pin in {RESETN SETN}} { return recovery }
    set cell [get_property [get_cells -of_objects [get_pins $end]] ref_name]
    if {[string match fakeram* $cell]} {
        if {[string match wd_in* $pin]} { return sram_data }
        return sram_control
    }
    if {[string match ICG* $cell] && $pin eq "ENA"} {
        if {[string match *u_bank.u_clock_gate* $end]} { return bank_gate_enable }
        return gate_enable
    }
    if {[string first / $start] < 0} { return input_port }
    return register
}

foreach class $classes {
    set count($class) 0
    set failing($class) 0
    set worst($class) ""
    set total($class) 0.0
    set paths_of($class) {}
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $limit -sort_by_slack]
foreach path $paths {
    set class [endpoint_class $path]
    set slack [get_property $path slack]
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
        set total($class) [expr {$total($class) + $slack}]
    }
    if {$worst($class) eq "" || $slack < $worst($class)} { set worst($class) $slack }
    if {[llength $paths_of($class)] < 3} {
        lappend paths_of($class) [format "%+8.2f ps  %s -> %s" $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ============================================================================
# Report
# ============================================================================
set handle [open $out w]
puts $handle "# slack_classes.tcl: $layout, mode $mode, corner $corner, parasitics from $basis"
puts $handle "# setup and recovery endpoints under $limit ps, worst path of each"
puts $handle [format "%-18s %8s %8s %10s %12s" class "<limit" failing "WNS ps" "TNS ps"]
foreach class $classes {
    set wns [expr {$worst($class) eq "" ? "-" : [format %.2f $worst($class)]}]
    puts $handle [format "%-18s %8d %8d %10s %12.1f" $class $count($class) $failing($class) $wns $total($class)]
}
foreach class $classes {
    if {[llength $paths_of($class)] == 0} { continue }
    puts $handle "\n$class"
    foreach line $paths_of($class) { puts $handle "  $line" }
}
close $handle
puts "slack_classes: [llength $paths] endpoints under $limit ps written to $out"
