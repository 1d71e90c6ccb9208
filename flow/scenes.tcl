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
proc read_mode_sdc {mode} {
    if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }
    read_sdc -mode $mode constraints/${::flow_constraints}_$mode.sdc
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
# that covers it, placed at the endpoint pin.
#
# Delay of each cell in ps from the LVT Liberty, the lesser edge at FF
# (input slew 15 ps) and the greater edge at SS (35 ps), into an SRAM input
# (5.0 fF pin and 0.5 fF of wire) and into a register pin (1.2 fF). At an
# SRAM input the delay cells are far slower than at the load that
# repair_timing rates them by, and a BUFx2 lies below HB1xp67 at every load.
set hold_ladder {
    BUFx2_ASAP7_75t_L    18.2  12.7   39.1  29.0
    HB1xp67_ASAP7_75t_L  29.2  15.0   64.7  33.3
    HB2xp67_ASAP7_75t_L  37.0  21.5   77.8  49.3
    HB3xp67_ASAP7_75t_L  44.4  28.1   95.9  65.9
    HB4xp67_ASAP7_75t_L  52.4  35.2  116.6  84.0
}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_rounds 4
set hold_index 0

# Delay of ladder step {cell ff_sram ff_reg ss_sram ss_reg} at FF or SS
proc step_delay {step corner sram} {
    set column [expr {($corner eq "FF" ? 1 : 3) + ($sram ? 0 : 1)}]
    return [lindex $step $column]
}

# The first step from the bottom whose FF delay above the base covers the
# need and whose SS delay above it fits the setup slack, else the largest
# that fits, else nothing
proc pick_step {need setup sram {base ""}} {
    set fitting ""
    set base_ff [expr {$base eq "" ? 0.0 : [step_delay $base FF $sram]}]
    set base_ss [expr {$base eq "" ? 0.0 : [step_delay $base SS $sram]}]
    set above [expr {$base eq ""}]
    foreach {cell ff_sram ff_reg ss_sram ss_reg} $::hold_ladder {
        set step [list $cell $ff_sram $ff_reg $ss_sram $ss_reg]
        if {!$above} {
            if {$cell eq [lindex $base 0]} { set above 1 }
            continue
        }
        if {[step_delay $step SS $sram] - $base_ss > $setup} break
        set fitting $step
        if {[step_delay $step FF $sram] - $base_ff >= $need} { return $step }
    }
    return $fitting
}

proc ladder_step {cell} {
    foreach {name ff_sram ff_reg ss_sram ss_reg} $::hold_ladder {
        if {$name eq $cell} { return [list $name $ff_sram $ff_reg $ss_sram $ss_reg] }
    }
    return ""
}

# A hold cell that drives this pin alone and can take a larger step
proc sole_hold_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} { return "" }
    if {[ladder_step [[$inst getMaster] getName]] eq ""} { return "" }
    return $inst
}

proc insert_hold_cell {cell pin iterm} {
    set block [ord::get_db_block]
    while {[$block findInst hold[incr ::hold_index]] ne "NULL"} {}
    set dbu [$block getDbUnitsPerMicron]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name hold$::hold_index -net_name hold_net$::hold_index
}

proc repair_hold {margin buffer_percent {parasitics placement}} {
    set cells {}
    foreach name $::hold_cells { lappend cells {*}[get_lib_cells */$name] }
    unset_dont_use $cells
    set limit [expr {int($buffer_percent / 100.0 * [llength [[ord::get_db_block] getInsts]])}]
    set inserted [dict create]
    set swapped 0
    set refused 0

    for {set round 1} {$round <= $::hold_rounds} {incr round} {
        # A timing update frees the paths found, so every slack is read
        # before the first query or insertion
        set ends {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
                          -endpoint_path_count 1 -sort_by_slack] {
            lappend ends [get_property $path endpoint] [get_property $path slack]
        }
        set misses [lmap {pin hold} $ends { list $pin $hold [get_property $pin slack_max] }]
        set changes 0
        set refused 0
        foreach miss $misses {
            lassign $miss pin hold setup
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set need [expr {$margin - $hold}]
            set sram [[[$iterm getInst] getMaster] isBlock]

            # A lone hold cell at the pin is enlarged first, so that a
            # miss keeps one cell where one step is enough
            set holder [sole_hold_driver $iterm]
            if {$holder ne ""} {
                set base [ladder_step [[$holder getMaster] getName]]
                set step [pick_step $need $setup $sram $base]
                if {$step ne ""} {
                    $holder swapMaster [[ord::get_db] findMaster [lindex $step 0]]
                    incr swapped
                    incr changes
                    continue
                }
                set pin [get_pins -of_objects [get_cells [$holder getName]] -filter "direction == input"]
                set iterm [sta::sta_to_db_pin $pin]
                set sram 0
            }

            set step [pick_step $need $setup $sram]
            if {$step eq ""} {
                incr refused
                continue
            }
            if {[tcl::mathop::+ 0 {*}[dict values $inserted]] >= $limit} break
            insert_hold_cell [lindex $step 0] $pin $iterm
            dict incr inserted [lindex $step 0]
            incr changes
        }
        estimate_parasitics -$parasitics
        puts [format "repair_hold: round %d, %d misses under %.1f ps, %d cells placed or enlarged, %d refused by setup" \
            $round [llength $misses] $margin $changes $refused]
        if {!$changes} break
    }
    set counts [lmap {cell count} $inserted { format "%d %s" $count $cell }]
    puts "repair_hold: $swapped cells enlarged, [join [concat $counts] {, }] inserted"

    # Buffers mend what the setup slack left, in the finer steps of a BUFx2
    set_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -verbose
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
