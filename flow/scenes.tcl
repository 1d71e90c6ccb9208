# ----------------------------------------------------------------------------
# scenes.tcl  Timing scenes of one mode for the back end
# ----------------------------------------------------------------------------

# ============================================================================
# Libraries and scenes
# ============================================================================
# Every corner's cells are read once and each scene names its own libraries.
# The SRAMs have a typical view only, which both scenes share, so read_liberty
# -corner would leave the second corner without them.
proc read_scenes {mode corners} {
    foreach corner $corners {
        foreach lib $::cell_libs($corner) { read_liberty $lib }
    }
    foreach lib $::macro_libs { read_liberty $lib }

    set_mode $mode
    foreach corner $corners {
        set names {}
        foreach lib [get_libs *] {
            set name [get_name $lib]
            if {[string match *_${corner}_* $name] || [string match fakeram* $name]} {
                lappend names $name
            }
        }
        define_scene $corner -mode $mode -liberty $names
    }
}

# Only one mode is read in a session. With both modes loaded, OpenSTA crashed
# in enqueueRefPinInputDelays once the port delays named a reference pin.
#
# Sign-off picks each port budget's reference register nearest the mean
# clock arrival of its one corner. With SS and FF loaded, the stock choice
# is the register nearest both means, which at the 1 GHz clock tree sat
# 15 ps from the SS session's and moved every input path by as much. The
# flow therefore reads a copy of the constraints whose references are chosen
# at the slow corner alone, as the SS session of sign-off chooses them.
set reference_corner SS

proc flow_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} { return [list -clock $name] }
    set corner $::reference_corner
    if {[dict size $means] == 1 || ![dict exists $means $corner]} { set corner [lindex [dict keys $means] 0] }
    set mean [dict get $means $corner]
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name $corner]} continue
        lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "flow_mean_arrival: $name reaches every register inverted" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    set ::clock_arrival::chosen($name,$label) $pin
    return [list -clock $name -reference_pin $pin]
}

proc read_mode_sdc {mode} {
    if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
    set channel [open constraints/${::flow_constraints}_$mode.sdc]
    set text [read $channel]
    close $channel
    set count [regsub -all {\[at_mean_arrival } $text {[flow_mean_arrival } text]
    if {$count == 0} { error "read_mode_sdc: no port budget refers to at_mean_arrival" }
    file mkdir build/sdc
    set copy build/sdc/${::flow_constraints}_${mode}_[pid].sdc
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_sdc -mode $mode $copy
    file delete $copy
}

# The flow leaves scan_en free so that the shift paths into SI get hold
# repair as well. Sign-off times scan_en at the shift period, so it has no
# setup check at the functional one here.
proc release_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# ============================================================================
# Hold repair
# ============================================================================
# The kit's hold delay cells fall under the xp bar of the settings. Hold
# repair alone may use the LVT ones: it picks the buffer with the most
# delay per area among those free, and the largest gives 2.6 times the
# delay of a BUFx2 at FF for 1.4 times its area, so a hold miss takes fewer
# cells. Every other step keeps them barred. Repair inserts a cell only
# where the path's setup slack takes its whole delay, so a second round
# with the delay cells barred again mends, in the finer steps of a BUFx2,
# what the large cell could not.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

#
# An input port drives its input buffer alone, so a hold cell on that net
# delays every path from the port. At 1 GHz two HB4xp67 there (161 ps at
# SS) took the clock-gate enables behind opnd_ready 100 ps short. The port
# nets are held untouched during repair, so that the delay goes behind the
# input buffer, in front of the loads that miss hold.
proc port_nets {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set net [$bterm getNet]
        if {$net ne "NULL"} { lappend nets [get_nets [$net getName]] }
    }
    return $nets
}

proc repair_hold {margin buffer_percent} {
    set nets [port_nets]
    set_dont_touch $nets
    set cells {}
    foreach name $::hold_cells { lappend cells {*}[get_lib_cells */$name] }
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -verbose
    set_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -verbose
    unset_dont_touch $nets
}

# ============================================================================
# Reports
# ============================================================================
proc report_scenes {title} {
    puts "\n$title"
    puts [format "  %-6s %12s %14s %12s %14s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach scene [get_scenes *] {
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e12 * min(0.0, [sta::worst_slack_scene $scene $side])}]
            lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
        }
        puts [format "  %-6s %9.1f ps %11.1f ps %9.1f ps %11.1f ps" $scene {*}$figures]
    }
}

# Worst slew at the register and latch clock pins, against the sign-off limit
# of 60 ps, which is judged at TT. The flow sees SS and FF only, so SS stands
# in as the bound from above.
proc report_clock_pin_slews {title {count 5}} {
    sta::worst_slack_cmd max
    set rows {}
    foreach pin [all_registers -clock_pins] {
        lappend rows [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    set rows [lsort -real -decreasing -index 0 $rows]
    set over 0
    foreach row $rows { if {[lindex $row 0] > 60.0} { incr over } }
    puts "\n$title: $over of [llength $rows] register clock pins over 60 ps"
    foreach row [lrange $rows 0 [expr {$count - 1}]] {
        puts [format "  %7.1f ps  %s" {*}$row]
    }
}

proc report_clocks {} {
    foreach scene [get_scenes *] {
        report_clock_skew -setup -scenes $scene
        report_clock_latency -scenes $scene
    }
}
