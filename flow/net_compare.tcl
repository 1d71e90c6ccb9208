# ----------------------------------------------------------------------------
# net_compare.tcl  Driver and wire timing of the SRAM input nets
# ----------------------------------------------------------------------------
# NET_DB      the database
# NET_SPEF    optional SPEF; without it the global routes are estimated and
#             the estimate is written beside the output as NET_OUT.spef
# NET_CORNER  SS by default
# NET_OUT     the pin file to write, read by flow/net_compare.py
# NET_PATHS   optional pins whose worst setup path is written in full

source flow/load.tcl
source flow/scenes.tcl
source flow/sram_clock.tcl
if {[file exists build/kit_eco/manifest.txt]} { source flow/eco_kit.tcl }

foreach name {NET_DB NET_OUT} {
    if {![info exists ::env($name)]} { error "net_compare: $name is not set" }
}
set layout $::env(NET_DB)
set out    $::env(NET_OUT)
set corner SS
if {[info exists ::env(NET_CORNER)]} { set corner $::env(NET_CORNER) }
if {![file exists $layout]} { error "net_compare: $layout does not exist" }

read_db $layout
read_scenes func [list $corner]
set_estimates
set_wire_rc -clock -layer M5
if {[info exists ::env(NET_SPEF)] && $::env(NET_SPEF) ne ""} {
    if {![file exists $::env(NET_SPEF)]} { error "net_compare: $::env(NET_SPEF) does not exist" }
    read_spef $::env(NET_SPEF)
    set basis "SPEF $::env(NET_SPEF)"
} else {
    estimate_parasitics -global_routing -spef_file $out.spef
    set basis "global routes"
}
set ::clock_tree_built 1
read_mode_sdc func
if {$basis eq "global routes" && $sram_clock_allowance != 0} {
    apply_sram_clock_allowance func
    append basis ", SRAM clock allowance $sram_clock_allowance ps"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# ============================================================================
# Worst arc into a driver, per output edge
# ============================================================================
# Returns the delay, input slew and input arrival of the cell arc that sets
# the latest arrival at the driver for the edge given.
proc worst_cell_arc {driver edge} {
    set best {0 0 0 -}
    set latest -1e30
    set other [expr {$edge eq "rise" ? "fall" : "rise"}]
    foreach arc [get_timing_edges -to $driver] {
        set delay [get_property $arc delay_max_$edge]
        if {$delay eq ""} continue
        set from [get_property $arc from_pin]
        switch [get_property $arc sense] {
            positive_unate { set edges [list $edge] }
            negative_unate { set edges [list $other] }
            default        { set edges {rise fall} }
        }
        foreach in_edge $edges {
            set arrival [get_property $from arrival_max_$in_edge]
            if {$arrival eq "" || $arrival + $delay <= $latest} continue
            set latest [expr {$arrival + $delay}]
            set best [list $delay [get_property $from slew_max_$in_edge] $arrival [get_full_name $from]]
        }
    }
    return $best
}

# ============================================================================
# SRAM input pins
# ============================================================================
set handle [open $out w]
puts $handle "# net_compare.tcl: $layout, mode func, corner $corner, parasitics from $basis"
puts $handle "# constraints $::flow_constraints"
puts $handle "# pin x y net driver driver_cell loads clock_arrival slack\
    then for rise and fall: slack arrival wire_delay sink_slew driver_arrival cell_delay driver_slew input_slew input_pin\
    launch_arrival capture_delay required startpoint"
set count 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set macro_name [get_full_name $macro]
    set clock_arrival [get_property [get_pins $macro_name/clk] arrival_max_rise]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {![regexp {/(addr_in|ce_in|we_in|wd_in)(\[|$)} $pin_name]} continue
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { error "net_compare: $pin_name has [llength $driver] drivers" }
        set loads [expr {[llength [get_pins -of_objects $net]] - 1}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set fields [list $pin_name $x $y [get_full_name $net] [get_full_name $driver] \
                        [get_property [get_cells -of_objects $driver] ref_name] $loads \
                        $clock_arrival [get_property $pin slack_max]]
        foreach edge {rise fall} {
            set wire [get_timing_edges -from $driver -to $pin]
            lassign [worst_cell_arc $driver $edge] cell_delay input_slew input_arrival input_pin
            lappend fields [get_property $pin slack_max_$edge] [get_property $pin arrival_max_$edge] \
                [get_property $wire delay_max_$edge] [get_property $pin slew_max_$edge] \
                [get_property $driver arrival_max_$edge] $cell_delay \
                [get_property $driver slew_max_$edge] $input_slew $input_pin

            # Launch and capture clocks of the worst path to this edge. Path
            # ends are read before any other query, which frees them.
            set path_end [lindex [find_timing_paths -${edge}_to $pin -path_delay max] 0]
            set capture [expr {1e12 * [$path_end target_clk_delay]}]
            set required [expr {1e12 * [$path_end data_required_time]}]
            set first [get_property [lindex [get_property $path_end points] 0] pin]
            set launch [get_property $first arrival_max_rise]
            if {[get_cells -quiet -of_objects $first] ne ""} {
                foreach clock_pin [get_pins -of_objects [get_cells -of_objects $first]] {
                    if {[get_property $clock_pin is_register_clock]} {
                        set launch [get_property $clock_pin arrival_max_rise]
                    }
                }
            }
            lappend fields $launch $capture $required [get_full_name $first]
        }
        puts $handle [join $fields " "]
        incr count
    }
}
close $handle
puts "net_compare: $count SRAM input pins written to $out ($basis)"
if {$count == 0} { error "net_compare: no SRAM input pin found" }

# ============================================================================
# Paths in full
# ============================================================================
if {[info exists ::env(NET_PATHS)]} {
    set handle [open $out.paths w]
    close $handle
    foreach name $::env(NET_PATHS) {
        report_checks -path_delay max -to [get_pins $name] -format full_clock_expanded \
            -fields {slew cap input_pin} -digits 2 >> $out.paths
    }
}
