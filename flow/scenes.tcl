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
# repair_timing -hold takes one cell for the whole run, the buffer with the
# most delay per area at its own input load, which among the freed delay
# cells is HB4xp67. Every miss then gets 33 ps or more, and the SRAM inputs,
# which also carry the worst setup paths, cannot pay for that where 10 ps
# would do. Each miss is therefore mended here with the cell of least delay
# that covers it, placed beside the pins that miss.
#
# Delay of each cell in ps from the LVT Liberty, the lesser edge at FF
# (input slew 15 ps) and the greater edge at SS (35 ps), into 1.2 fF (a
# register pin and its wire) and into 5.5 fF (an SRAM input of 5.0 fF and
# its wire). At an SRAM input the delay cells are far slower than at the
# load that repair_timing rates them by, and a BUFx2 lies below HB1xp67 at
# every load.
set hold_ladder {
    BUFx2_ASAP7_75t_L    12.7  18.2   29.0   39.1
    HB1xp67_ASAP7_75t_L  15.0  29.2   33.3   64.7
    HB2xp67_ASAP7_75t_L  21.5  37.0   49.3   77.8
    HB3xp67_ASAP7_75t_L  28.1  44.4   65.9   95.9
    HB4xp67_ASAP7_75t_L  35.2  52.4   84.0  116.6
}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_light_ff  1.2
set hold_heavy_ff  5.5
set sram_pin_ff    5.0
set other_pin_ff   0.7
set hold_wire_ff   0.5
set hold_rounds    6
set hold_index     0

# Delay of a ladder cell at FF or SS into a load, by a straight line
# through the two tabulated loads
proc hold_delay {cell corner load} {
    set row [lsearch -exact $::hold_ladder $cell]
    set offset [expr {$corner eq "FF" ? 1 : 3}]
    set light [lindex $::hold_ladder [expr {$row + $offset}]]
    set heavy [lindex $::hold_ladder [expr {$row + $offset + 1}]]
    return [expr {$light + ($heavy - $light) * ($load - $::hold_light_ff) / ($::hold_heavy_ff - $::hold_light_ff)}]
}

# The first cell up the ladder from base whose added FF delay covers the
# need and whose added SS delay fits the setup slack, else the largest that
# fits, else nothing
proc pick_hold_cell {need setup load {base ""}} {
    set fitting ""
    set base_ff [expr {$base eq "" ? 0.0 : [hold_delay $base FF $load]}]
    set base_ss [expr {$base eq "" ? 0.0 : [hold_delay $base SS $load]}]
    set above [expr {$base eq ""}]
    foreach {cell light_ff heavy_ff light_ss heavy_ss} $::hold_ladder {
        if {!$above} {
            if {$cell eq $base} { set above 1 }
            continue
        }
        if {[hold_delay $cell SS $load] - $base_ss > $setup} break
        set fitting $cell
        if {[hold_delay $cell FF $load] - $base_ff >= $need} { return $cell }
    }
    return $fitting
}

proc pin_load {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] ? $::sram_pin_ff : $::other_pin_ff}]
}

proc net_load {net} {
    set load $::hold_wire_ff
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { set load [expr {$load + [pin_load $iterm]}] }
    }
    return $load
}

proc is_hold_cell {inst} {
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [lsearch -exact $::hold_ladder [[$inst getMaster] getName]] >= 0}]
}

proc insert_hold_cell {cell pins} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $pins]}]
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name hold[incr ::hold_index] -net_name hold_net$::hold_index
}

# The pin where a miss is mended. An SRAM input is mended at the pin, where
# its 5 fF load makes a cell worth the most delay and no other endpoint
# shares the cost. Any other miss is mended where its path leaves the
# launching register, before every load there that misses, as
# repair_timing does, so one cell serves a whole fanout. A path from an input
# port is mended behind the port's input buffer, whose net every path from
# the port shares. Where the setup slack through that pin refuses, the miss
# is mended at its endpoint.
proc mend_pin {path} {
    set endpoint [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $endpoint]
    if {$iterm ne "" && $iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 2 && [is_hold_cell [$driver getInst]]} {
            return [get_pins [[$driver getInst] getName]/A]
        }
        return $endpoint
    }
    set points [get_property $path points]
    set first [get_property [lindex $points 0] pin]
    set start [expr {[get_property $first is_register_clock] ? 1 : 0}]
    if {!$start && [llength $points] > 3} { set start 2 }
    set pin [get_property [lindex $points [expr {$start + 1}]] pin]
    if {[dict exists $::hold_refused [get_full_name $pin]]} { return $endpoint }
    return $pin
}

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

# A shift pass sees the shift period's setup slack alone, so its hold cells
# could take the functional setup slack of the pins they sit on. The
# functional pass of a stage therefore writes the setup slack of every pin
# on a path within the budget limit, and the shift pass holds its cells to
# it. On run f3 the clock-tree shift pass, without it, placed 96 cells and
# enlarged 42 on input paths and took functional setup from 0.0 to -21.55 ps.
set setup_budget [dict create]
set budget_limit 150.0

proc write_setup_budget {file} {
    set slack [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $::budget_limit -group_path_count 1000000 \
                      -endpoint_path_count 4] {
        set path_slack [get_property $path slack]
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            if {![dict exists $slack $name] || $path_slack < [dict get $slack $name]} {
                dict set slack $name $path_slack
            }
        }
    }
    set channel [open $file w]
    dict for {name value} $slack { puts $channel "$name $value" }
    close $channel
    puts "write_setup_budget: [dict size $slack] pins within $::budget_limit ps written to $file"
}

proc read_setup_budget {file} {
    if {![file exists $file]} { error "read_setup_budget: $file does not exist" }
    set ::setup_budget [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 2} { error "read_setup_budget: unread line in $file: $line" }
        dict set ::setup_budget {*}$line
    }
    close $channel
    puts "read_setup_budget: [dict size $::setup_budget] pins from $file"
}

proc repair_hold {margin buffer_percent {parasitics placement}} {
    set nets [port_nets]
    set_dont_touch $nets
    set cells {}
    foreach name $::hold_cells { lappend cells {*}[get_lib_cells */$name] }
    unset_dont_use $cells
    set limit [expr {int($buffer_percent / 100.0 * [llength [[ord::get_db_block] getInsts]])}]
    set inserted [dict create]
    set total 0
    set enlarged 0
    set ::hold_refused [dict create]

    for {set round 1} {$round <= $::hold_rounds} {incr round} {
        # A timing update frees the paths found, so every path is read
        # before the first slack query or insertion
        set pins {}
        set count 0
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                          -endpoint_path_count 1 -sort_by_slack] {
            incr count
            set pin [mend_pin $path]
            if {$pin ni $pins} { lappend pins $pin }
        }

        # Worst miss through each pin, and the least setup slack
        set groups [dict create]
        set swaps {}
        set changes 0
        set refused 0
        foreach pin $pins {
            set need [expr {$margin - [get_property $pin slack_min]}]
            set setup [get_property $pin slack_max]
            set name [get_full_name $pin]
            if {[dict exists $::setup_budget $name]} {
                set setup [expr {min($setup, [dict get $::setup_budget $name])}]
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "" || $iterm eq "NULL" || $need <= 0} continue
            set inst [$iterm getInst]
            if {![is_hold_cell $inst]} {
                dict lappend groups [[$iterm getNet] getName] [list $pin $need $setup]
                continue
            }

            # A hold cell on the way is enlarged, or else gets a second
            # cell behind it
            set output [[$inst findITerm Y] getNet]
            # A swap inside the incremental global route left the estimator
            # inconsistent (EST-0104 at the route's end, run f3), so on the
            # global routes a second cell goes behind the first instead
            set cell ""
            if {$parasitics ne "global_routing"} {
                set cell [pick_hold_cell $need $setup [net_load $output] [[$inst getMaster] getName]]
            }
            if {$cell ne ""} {
                lappend swaps $inst $cell
                continue
            }
            foreach load_pin [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"] {
                dict lappend groups [$output getName] [list $load_pin $need $setup]
            }
        }

        # One cell before all the pins of a net that miss, for the worst
        # need and the least setup slack among them. A group that the
        # setup slack refuses is tried again pin by pin.
        dict for {name members} $groups {
            if {$total >= $limit} break
            set tries [list $members]
            if {[llength $members] > 1} { lappend tries {*}[lmap member $members { list $member }] }
            foreach try $tries {
                set need 0.0
                set setup 1e9
                set load $::hold_wire_ff
                set group_pins {}
                foreach member $try {
                    lassign $member pin member_need member_setup
                    lappend group_pins $pin
                    set need [expr {max($need, $member_need)}]
                    set setup [expr {min($setup, $member_setup)}]
                    set load [expr {$load + [pin_load [sta::sta_to_db_pin $pin]]}]
                }
                set cell [pick_hold_cell $need $setup $load]
                if {$cell eq ""} {
                    if {[llength $try] == 1} {
                        incr refused
                        dict set ::hold_refused [get_full_name $group_pins] 1
                    }
                    continue
                }
                insert_hold_cell $cell $group_pins
                dict incr inserted $cell
                incr total
                incr changes
                break
            }
        }

        # A swap leaves its nets' parasitics stale, and insert_buffer then
        # stops on EST-0104 (inconsistent parasitics state), so the swaps
        # of a round follow its insertions
        foreach {inst cell} $swaps {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
            incr enlarged
            incr changes
        }
        estimate_parasitics -$parasitics
        puts [format "repair_hold: round %d, %d endpoints under %.1f ps, %d cells placed or enlarged, %d pins refused by setup" \
            $round $count $margin $changes $refused]
        if {!$changes} break
    }
    set counts [lmap {cell count} $inserted { format "%d %s" $count $cell }]
    puts "repair_hold: $enlarged cells enlarged, [join $counts {, }] inserted"

    # Buffers mend what the setup slack left, in the finer steps of a BUFx2.
    # repair_timing cannot see a functional budget, so a shift pass leaves
    # its last misses standing.
    set_dont_use $cells
    if {[dict size $::setup_budget]} {
        set left [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
        puts "repair_hold: $left hold misses left to the functional setup budget"
    } else {
        repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -verbose
    }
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
