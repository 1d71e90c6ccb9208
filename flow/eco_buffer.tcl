# ----------------------------------------------------------------------------
# eco_buffer.tcl  Buffer ECO on the routed database for slew misses
# ----------------------------------------------------------------------------
# A net whose pins come out over the slew limit on the final extraction gets
# a buffer beside its driver, which then drives the buffer's input alone and
# leaves the long wire to the buffer. A threshold-voltage swap cannot mend
# such a net: on run t3 an INVx1 drove 100 um of wire to four placement
# repair buffers, 0.337 ns at SS against 0.32 ns even as SLVT.
#
# The round follows the usual metal ECO: fill out, incremental global route
# opened, buffers in, the new cells legalised with every other cell locked,
# the wires of the touched nets destroyed, global route closed, detailed
# route of those nets in a window round them, fill back, and a new
# extraction for the swap ECO that follows.
# With no net to buffer, the final database and extraction pass on
# unchanged.

source flow/load.tcl
source flow/scenes.tcl

set out_dir build/eco_buffer
file mkdir $out_dir
set start [clock seconds]

read_db build/final/$design.odb
# Both corners are judged: the fast corner's input pins carry 18% more
# capacitance, so a wire-bound net can read its worst slew there (run s5).
# The kit's rules have one corner, so both scenes read the same extraction.
read_scenes func {SS FF}
set ::clock_tree_built 1
read_mode_sdc func
set_estimates
foreach corner {SS FF} { read_spef -corner $corner build/final/$design.spef }

# ============================================================================
# Nets to buffer
# ============================================================================
# A net is buffered only if a pin on it is over the kit's 0.32 ns
# max_transition, which sign-off applies, and the swap ECO that follows
# cannot mend it: its driver is tried as SLVT here and must then still be
# within 10 ps of the limit. The buffers are kept for what nothing else
# mends.
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? double($::env(ECO_SLEW_LIMIT)) : 320.0}]
set swap_target [expr {$slew_limit - 10.0}]
set buffer_cell BUFx4_ASAP7_75t_L

# A buffer adds some 40 ps at SS, and one behind a driver of many loads only
# moves the load: such nets are left to the swaps and listed. The swap ECO
# then also moves their loads to RVT, whose input pins are lighter.
set min_setup_slack 100.0
set max_loads 16

proc on_clock_net {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin is_clock]} { return 1 }
    }
    return 0
}

proc net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Worst slew on the net with its driver swapped to SLVT, the swap undone
proc slew_after_swap {net} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return [net_slew $net] }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return [net_slew $net] }
    set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
    if {$twin eq ""} { return [net_slew $net] }
    replace_cell $cell $twin
    set slew [net_slew $net]
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    return $slew
}

set block [ord::get_db_block]
set candidates {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set net [get_nets -of_objects $pin]
    if {[on_clock_net $net]} {
        puts "eco_buffer: [get_full_name $pin] is on a clock net, left to the tree"
        continue
    }
    lappend candidates [get_full_name $net]
}
set candidates [lsort -unique $candidates]
set nets {}
foreach name $candidates {
    set net [get_nets $name]
    set pins [get_pins -of_objects $net]
    set slack 1e9
    foreach pin $pins { set slack [expr {min($slack, [get_property $pin slack_max])}] }
    set loads [expr {[llength $pins] - 1}]
    set slew [net_slew $net]
    set swapped [slew_after_swap $net]
    set figures [format "%.1f ps, %.1f ps with an SLVT driver, %d loads, %.1f ps of setup slack" \
                     $slew $swapped $loads $slack]
    if {$swapped <= $swap_target} {
        puts "eco_buffer: $name left to the swaps: $figures"
    } elseif {$slack < $min_setup_slack || $loads > $max_loads} {
        puts "eco_buffer: $name cannot take a buffer, left to the load swaps: $figures"
    } else {
        puts "eco_buffer: $name to buffer: $figures"
        lappend nets $name
    }
}
puts "eco_buffer: [llength $candidates] nets over $slew_limit ps at SS or FF, [llength $nets] to buffer"

proc report_worst_slacks {title} {
    foreach scene [get_scenes *] {
        puts [format "%s: %s setup %.1f ps, hold %.1f ps" $title $scene \
                  [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
                  [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
}

proc copy_file_through {from to} {
    file delete -force $to
    file copy $from $to
}

if {![llength $nets]} {
    copy_file_through build/final/$design.odb $out_dir/$design.odb
    copy_file_through build/final/$design.spef $out_dir/$design.spef
    puts "eco_buffer: nothing to buffer, final database passed on"
    puts "eco_buffer: [expr {[clock seconds] - $start}] s"
    exit
}

# ============================================================================
# Buffers
# ============================================================================
report_worst_slacks "eco_buffer: before the buffers"
remove_fillers
set_dont_use $dont_use
global_route -start_incremental

# Every existing cell is locked, so that only the new buffers move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set touched {}
foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        puts "eco_buffer: $name has no cell driver, skipped"
        continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    set um [expr {double([$block getDbUnitsPerMicron])}]
    # The command appends a number to both names and returns the buffer
    set inserted [insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell \
                      -location [list [expr {$x / $um}] [expr {$y / $um}]] \
                      -buffer_name eco_slew_buf -net_name eco_slew_net]
    set buffer [$block findInst [get_full_name $inserted]]
    if {$buffer eq "NULL"} { error "eco_buffer: no buffer was inserted on $name" }
    set out_net [[$buffer findITerm Y] getNet]
    set in_net [[$buffer findITerm A] getNet]
    puts "eco_buffer: $buffer_cell [$buffer getName] after [$inst getName] ([[$inst getMaster] getName]),\
          [expr {[llength [$out_net getITerms]] - 1}] loads on [$out_net getName]"
    lappend touched $in_net $out_net
}

detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ============================================================================
# Detailed route, confined to a window round the new wires
# ============================================================================
# The router keeps every wire that it reads (its first passes skip a net
# that has wires), but its first pass still sends a worker over every gcell,
# each loading all shapes of its region: on this block that is the time and
# memory of a full route, an hour and 25 GB for three buffers (run e2). The
# gcell grid that the router reads is therefore narrowed, for this route
# only, to the gcells round the guides of the nets without wires, with a
# margin; no worker then runs outside it. The guides of the other nets,
# which are routed and which the router would give tracks again, are
# cleared. The grid is put back after the route.
set grid [$block getGCellGrid]
if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "eco_buffer: the gcell grid has more than one pattern"
}
lassign [$grid getGridPatternX 0] grid_x0 grid_nx grid_sx
lassign [$grid getGridPatternY 0] grid_y0 grid_ny grid_sy
set xs {}
set ys {}
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    } elseif {[llength [$net getGuides]]} {
        $net clearGuides
        incr cleared
    }
}
if {![llength $xs]} { error "eco_buffer: no guide for the nets to route" }
set margin 10
set i0 [expr {max(0, ([tcl::mathfunc::min {*}$xs] - $grid_x0) / $grid_sx - $margin)}]
set i1 [expr {min($grid_nx - 1, ([tcl::mathfunc::max {*}$xs] - $grid_x0) / $grid_sx + $margin)}]
set j0 [expr {max(0, ([tcl::mathfunc::min {*}$ys] - $grid_y0) / $grid_sy - $margin)}]
set j1 [expr {min($grid_ny - 1, ([tcl::mathfunc::max {*}$ys] - $grid_y0) / $grid_sy + $margin)}]
set um [expr {double([$block getDbUnitsPerMicron])}]
puts [format "eco_buffer: route window %.2f %.2f %.2f %.2f um, gcells %d..%d x %d..%d, %.1f%% of the grid;\
              guides of %d routed nets cleared" \
          [expr {($grid_x0 + $i0 * $grid_sx) / $um}] [expr {($grid_y0 + $j0 * $grid_sy) / $um}] \
          [expr {($grid_x0 + ($i1 + 1) * $grid_sx) / $um}] [expr {($grid_y0 + ($j1 + 1) * $grid_sy) / $um}] \
          $i0 $i1 $j0 $j1 [expr {100.0 * ($i1 - $i0 + 1) * ($j1 - $j0 + 1) / ($grid_nx * $grid_ny)}] $cleared]
$grid resetGrid
$grid addGridPatternX [expr {$grid_x0 + $i0 * $grid_sx}] [expr {$i1 - $i0 + 1}] $grid_sx
$grid addGridPatternY [expr {$grid_y0 + $j0 * $grid_sy}] [expr {$j1 - $j0 + 1}] $grid_sy

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set route_start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -drc_report_iter_step 10 -verbose 1
puts "eco_buffer: detailed route [expr {[clock seconds] - $route_start}] s"
$grid resetGrid
$grid addGridPatternX $grid_x0 $grid_nx $grid_sx
$grid addGridPatternY $grid_y0 $grid_ny $grid_sy
set channel [open $out_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco_buffer: $violations violations, $unrouted nets without wires"
if {$violations || $unrouted} {
    write_db $out_dir/${design}_failed.odb
    error "eco_buffer: $violations violations and $unrouted unrouted nets"
}

# ============================================================================
# Fill, results and extraction
# ============================================================================
# The same fill as the final stage
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out_dir/$design.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx/rcx_patterns.rules
write_spef $out_dir/$design.spef

# The new extraction read back, to report the slews that the swap ECO meets
foreach corner {SS FF} { read_spef -corner $corner $out_dir/$design.spef }
set over 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] > $slew_limit} { incr over }
}
puts "eco_buffer: $over input pins over $slew_limit ps at SS or FF after the buffers"
report_check_types -max_slew -violators
report_worst_slacks "eco_buffer: after the buffers"
puts "eco_buffer: [expr {[clock seconds] - $start}] s"
