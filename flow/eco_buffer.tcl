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
# route of those nets alone in a scratch session, their wires copied back,
# fill back, and a new extraction for the swap ECO that follows.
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
write_def $out_dir/before.def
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
# Detailed route in a scratch session
# ============================================================================
# The router, run on this database, keeps every wire that it reads but still
# loads and visits the whole block: an hour and 25 GB for three buffers
# (run e2), and 27 GB with its gcell grid narrowed to a window (run e4). The
# touched nets are therefore routed in a session of its own
# (flow/eco_route.tcl) on this block's DEF, where every other routed net is
# held as special wires, and their new wires are copied back here
# (flow/eco_splice.tcl). No other net's wire is written in this database.
set route_dir $out_dir/route
file delete -force $route_dir
file mkdir $route_dir
set touched_names [lsort -unique [lmap net $touched { $net getName }]]
set channel [open $route_dir/touched.txt w]
puts $channel [join $touched_names "\n"]
close $channel
set channel [open $route_dir/lefs.txt w]
puts $channel [join [concat [list $tech_lef] $cell_lefs $macro_lefs] "\n"]
close $channel
set channel [open $route_dir/layers.txt w]
puts $channel "$signal_min_layer-$signal_max_layer\n$clock_min_layer-$clock_max_layer"
close $channel
write_def $route_dir/patched.def
# The global route's guides of the touched nets, from the database
set channel [open $route_dir/guides.txt w]
foreach name $touched_names {
    puts $channel $name
    puts $channel "("
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        puts $channel "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $channel ")"
}
close $channel

set route_start [clock seconds]
set ::env(ECO_ROUTE_DIR) $route_dir
if {[catch {exec openroad -no_init -exit -log $route_dir/eco_route.log flow/eco_route.tcl \
                > $route_dir/eco_route.out 2>@1} message]} {
    error "eco_buffer: the scratch route failed: $message"
}
if {![file exists $route_dir/eco_route.ok]} { error "eco_buffer: the scratch route did not end" }
puts "eco_buffer: scratch route [expr {[clock seconds] - $route_start}] s"

source flow/eco_splice.tcl
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $route_dir/routed.odb
splice_wires [[$scratch_db getChip] getBlock] $block $touched_names
odb::dbDatabase_destroy $scratch_db

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "eco_buffer: $unrouted nets without wires after the splice" }

# The copied wires must equal the scratch route's, and every other net's
# pins and wires the final database's
write_def $route_dir/spliced.def
foreach {label arguments} [list "routed nets" [list $route_dir/routed.def $route_dir/spliced.def --only {*}$touched_names] \
                               "other nets" [list $out_dir/before.def $route_dir/spliced.def --allow {*}$touched_names]] {
    if {[catch {exec python3 tests/def_wire_diff.py {*}$arguments} message]} {
        error "eco_buffer: $label: $message"
    }
    puts "eco_buffer: $label: [lindex [split $message "\n"] end]"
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
