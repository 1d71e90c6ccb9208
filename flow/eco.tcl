# ----------------------------------------------------------------------------
# eco.tcl  Metal-free timing ECO on the routed database
# ----------------------------------------------------------------------------
# The last setup and hold misses are mended by swapping cells for their twins
# of another threshold voltage, which share footprint and pins: SLVT for a
# setup path, RVT for a hold path. No wire moves, so the routed database
# stays clean and its extraction stays valid. Nets that need a buffer get it
# in the buffer ECO before this stage (eco_buffer.tcl), whose database and
# extraction this stage reads.
#
# The functional pass reads the final database and its extraction. The shift
# pass follows on the functional pass's database for hold alone, because
# only the shift mode times the register-port crossings in phase, and one
# session holds one mode.

source flow/load.tcl
source flow/eco_kit.tcl
source flow/scenes.tcl

set out_dir build/eco
file mkdir $out_dir
set start [clock seconds]

set mode func
if {[info exists ::env(ECO_MODE)]} { set mode $::env(ECO_MODE) }
if {$mode eq "func"} {
    set in_db  build/eco_buffer/$design.odb
    set result ${design}_func
} else {
    set in_db  $out_dir/${design}_func.odb
    set result $design
}

read_db $in_db
read_eco_layouts
read_scenes $mode {SS FF}
set ::clock_tree_built 1
read_mode_sdc $mode
set_estimates

# ============================================================================
# Parasitics
# ============================================================================
# The buffer ECO's extraction serves both passes, since a swap moves no
# wire. Extracting here would drop the router's patches from the database
# that this stage writes. The kit's rules have one corner, so both scenes
# read the same file.
foreach corner {SS FF} { read_spef -corner $corner build/eco_buffer/$design.spef }
report_scenes "eco: $mode mode before the swaps"

# ============================================================================
# Candidates
# ============================================================================
# Cells of the given flavour that have a twin of the target flavour. A
# register counts too: most hold misses at FF are scan links from a flop's
# QN straight into the next SI, where the launching flop is the only cell.
# Clock-network cells, latches and clock gates are never swapped. Cells are
# the timer's instances throughout.
proc twin {cell flavours to} {
    set master [get_property $cell ref_name]
    if {![regexp "^(.*)_ASAP7_75t_([join $flavours |])\$" $master -> base]} { return "" }
    if {[regexp {^(DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $master]} { return "" }
    set name ${base}_ASAP7_75t_$to
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} { return "" }
    return [lindex $cells 0]
}

# A cell that drives a clock net; a register's own clock input does not count
proc on_clock_network {cell} {
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Cells of the data path of a path end, nearest the endpoint first
proc path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cells [linsert $cells 0 [get_cells -of_objects $pin]]
    }
    return $cells
}

# Worst slack through any pin of the cell: its outputs for the paths it
# drives, its inputs for a register's own setup or hold
proc cell_slack {cell side} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ni {input output}} continue
        set worst [expr {min($worst, [get_property $pin slack_$side])}]
    }
    return $worst
}

# ============================================================================
# Swaps
# ============================================================================
# side min: hold misses, swapped to RVT while each cell keeps the setup guard.
# side max: setup misses, swapped to SLVT while each cell keeps the hold guard.
# The flavours to swap from are a list.
# Rounds repeat until no end is left under the margin or nothing can move.
proc swap_paths {side margin port_margin guard from to} {
    set other [expr {$side eq "min" ? "max" : "min"}]
    set swaps 0
    for {set round 1} {$round <= 6} {incr round} {
        set ends [find_timing_paths -path_delay $side -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max [expr {max($margin, $port_margin)}] -sort_by_slack]
        if {![llength $ends]} break
        # A swap rebuilds the timing graph around the cell, which leaves the
        # path ends stale, so their endpoints and cells are read first
        set work {}
        foreach path_end $ends {
            set end_margin $margin
            if {[[get_property $path_end startpoint] is_top_level_port]} { set end_margin $port_margin }
            lappend work [list [get_property $path_end endpoint] [path_cells $path_end] $end_margin]
        }
        set moved 0
        set stuck 0
        foreach item $work {
            lassign $item end_pin cells end_margin
            if {[get_property $end_pin slack_$side] >= $end_margin} continue
            set mended 0
            foreach cell $cells {
                if {[on_clock_network $cell]} continue
                set target [twin $cell $from $to]
                if {$target eq ""} continue
                if {[cell_slack $cell $other] < $guard} continue
                set old [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
                replace_cell $cell $target
                if {[cell_slack $cell $other] < 0.0} {
                    replace_cell $cell $old
                    continue
                }
                incr swaps
                incr moved
                if {[get_property $end_pin slack_$side] >= $end_margin} {
                    set mended 1
                    break
                }
            }
            if {!$mended} {
                incr stuck
                set masters {}
                foreach cell $cells { lappend masters [get_property $cell ref_name] }
                puts [format "eco:   not mended: %s (%.1f ps) through %s" [get_full_name $end_pin] \
                          [get_property $end_pin slack_$side] [join $masters " "]]
            }
        }
        puts "eco: $side round $round, [llength $work] ends under their margin, $moved swaps, $stuck ends not mended"
        if {!$moved} break
    }
    return $swaps
}

# Sign-off times one corner a session, and its port delays then refer to a
# register chosen at that corner. With both corners loaded here they refer
# to one chosen at SS, and on run t1 sign-off read lane-input hold at FF
# 9 ps worse than this pass did. Paths from an input port get that much more.
set hold_margin       5.0
set port_hold_margin 15.0
# Setup swaps aim 1 ps above zero. This stage and sign-off read the same
# extraction (run h1, section 3), so a register path left at 1 ps here
# reads 1 ps signed; with a target of 0 the hold cells of release 1.1 left
# the worst SRAM input path at +0.016 ps (run b0), against +0.40 ps in
# release 1.0, where no swap happened to stop nearer zero.
set setup_margin      1.0
set swaps 0
if {$mode eq "func" && 1e12 * [sta::worst_slack_cmd max] < $setup_margin} {
    incr swaps [swap_paths max $setup_margin $setup_margin 10.0 L SL]
}
# Hold repair at global route leaves SLVT input buffers on some port paths,
# so those swap to RVT as well
incr swaps [swap_paths min $hold_margin $port_hold_margin 40.0 {L SL} R]
# ============================================================================
# Capture clocks
# ============================================================================
# A hold miss with no data cell left to swap is mended from the clock side:
# the buffers and the gate that clock the capturing register swap to SLVT,
# which brings its edge earlier, and then the register itself swaps to SLVT
# or RVT, whose hold times differ. Every register below a clock cell moves
# with it, so a swap stands only if the worst setup slack stays at its
# floor (the setup target, or the worst slack if that is lower) and hold
# gets no more failing ends and less total miss.

# Cells up the clock network from a register's clock pin, nearest first
proc clock_cells {clock_pin depth} {
    set cells {}
    set net [get_nets -quiet -of_objects $clock_pin]
    for {set level 0} {$level < $depth && [llength $net]} {incr level} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} {
            set input CLK
        } elseif {[string match BUF* $master]} {
            set input A
        } else {
            break
        }
        lappend cells $cell
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "name == $input"]]
    }
    return $cells
}

proc hold_state {} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0]
    return [list [llength $ends] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

proc swap_capture_clocks {depth margin} {
    set swaps 0
    set setup_floor [expr {min($::setup_margin, 1e12 * [sta::worst_slack_cmd max])}]
    set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $margin -sort_by_slack]
    set work {}
    foreach path_end $ends {
        set end_pin [get_property $path_end endpoint]
        set clock_pin [get_pins -of_objects [get_cells -of_objects $end_pin] -filter "name == CLK"]
        lappend work [list $end_pin [clock_cells $clock_pin $depth]]
    }
    # The capturing register itself is tried last, in both other flavours,
    # since its hold time differs between them
    foreach item $work {
        lassign $item end_pin cells
        set register [get_cells -of_objects $end_pin]
        set trials {}
        foreach cell $cells { lappend trials [list $cell SL] }
        lappend trials [list $register SL] [list $register R]
        foreach trial $trials {
            lassign $trial cell flavour
            if {[get_property $end_pin slack_min] >= $margin} break
            set master [get_property $cell ref_name]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
            set target [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour] 0]
            if {$target eq ""} continue
            lassign [hold_state] count before
            set end_before [get_property $end_pin slack_min]
            replace_cell $cell $target
            lassign [hold_state] new_count after
            set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
            if {$setup < $setup_floor || $new_count > $count || $after < $before
                || [get_property $end_pin slack_min] <= $end_before} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                continue
            }
            incr swaps
            puts [format "eco:   %s to %s for %s: %d ends, %.1f ps of hold miss" \
                      [get_full_name $cell] $flavour [get_full_name $end_pin] $new_count $after]
        }
    }
    return $swaps
}

# Each pass tries every cell once, nearest the register first, up through
# the branch delay buffers and into the trunk, twelve cells at most
set clock_margin 2.0
for {set pass 1} {$pass <= 4 && 1e12 * [sta::worst_slack_cmd min] < $clock_margin} {incr pass} {
    set clock_swaps [swap_capture_clocks 12 $clock_margin]
    puts "eco: pass $pass, $clock_swaps capture clock cells swapped"
    incr swaps $clock_swaps
    if {!$clock_swaps} break
}

# ============================================================================
# Slews
# ============================================================================
# A pin over the slew limit gets its driver swapped to SLVT, whose output
# edge is faster for the same load. Long nets of the placement's repair
# buffers came out up to 0.387 ns at SS against 0.32 ns on run t3.
# The limit is the kit's default max_transition, which sign-off applies too
proc swap_slew_drivers {limit guard} {
    set swaps 0
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slew_max] <= $limit} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_cells -of_objects $driver]
        }
    }
    foreach cell [lsort -unique $drivers] {
        if {[on_clock_network $cell]} continue
        set target [twin $cell {L} SL]
        if {$target eq ""} continue
        if {[cell_slack $cell min] < $guard} continue
        set old [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
        replace_cell $cell $target
        if {[cell_slack $cell min] < 0.0} {
            replace_cell $cell $old
            continue
        }
        incr swaps
    }
    return $swaps
}

# A net whose far pins stay near the limit with an SLVT driver is mostly
# wire: the slew there follows the wire's resistance times the capacitance
# behind it, of which the loads' input pins are a large part. An RVT input
# pin carries 4 to 5% less capacitance than its LVT twin (NAND2xp5 0.548
# against 0.574 fF at FF), and the fast corner's pins 18% more than the slow
# corner's, so the fast corner binds on such a net. On run s5 net5363, a
# BUFx5 SLVT with 78 loads, read 0.3201 ns at FF against 0.3133 at SS.
# Its loads therefore swap to RVT, those with the most setup slack first,
# until the net's worst pin is under the target at every corner loaded
# here. A swap stands only while the load keeps the setup guard and the
# driver keeps its hold slack; no wire moves.
proc net_worst_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc swap_slew_loads {target guard} {
    set swaps 0
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin slew_max] <= $target} continue
        lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
    foreach name [lsort -unique $nets] {
        set net [get_nets $name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        set driver [get_cells -of_objects $drivers]
        if {[on_clock_network $driver]} continue
        set loads {}
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[twin $cell {L} R] eq ""} continue
            lappend loads [list [cell_slack $cell max] $cell]
        }
        set before [net_worst_slew $net]
        set count 0
        foreach item [lsort -real -decreasing -index 0 $loads] {
            if {[net_worst_slew $net] <= $target} break
            lassign $item slack cell
            if {$slack < $guard} break
            set old [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
            replace_cell $cell [twin $cell {L} R]
            if {[cell_slack $cell max] < $guard || [cell_slack $driver min] < 0.0} {
                replace_cell $cell $old
                continue
            }
            incr count
        }
        incr swaps $count
        puts [format "eco:   %s: %d of %d loads to RVT, worst pin %.2f ps, then %.2f ps" \
                  $name $count [llength $loads] $before [net_worst_slew $net]]
    }
    return $swaps
}

if {$mode eq "func" && [sta::max_slew_violation_count]} {
    set slew_swaps [swap_slew_drivers 320.0 10.0]
    puts "eco: $slew_swaps slew drivers swapped"
    incr swaps $slew_swaps
}
# The target leaves 3 ps under the limit for the sign-off's own extraction
if {$mode eq "func"} {
    set load_swaps [swap_slew_loads 317.0 10.0]
    puts "eco: $load_swaps slew loads swapped"
    incr swaps $load_swaps
}
puts "eco: $mode mode, $swaps cells swapped"
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"

# ============================================================================
# Results
# ============================================================================
report_scenes "eco: $mode mode after the swaps"
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/setup_$mode.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_$mode.rpt
write_db  $out_dir/$result.odb
if {$mode ne "func"} { write_def $out_dir/$result.def }
puts "eco: $mode pass [expr {[clock seconds] - $start}] s"
