# ----------------------------------------------------------------------------
# cts.tcl  Clock trees for clk and rp_clk
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scenes.tcl

set out_dir build/cts
file mkdir $out_dir
set start [clock seconds]

read_db build/place/$design.odb
read_scenes func {SS FF}
read_mode_sdc func
set_estimates
set_dont_use $dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock gates
# ============================================================================
# A bank gate drives the four slice macros of its column, which span the core
# height. Each macro gets a copy of the gate beside its clock pin, so the
# gated net stays a few microns long and the macro sees the gate's own delay.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_beside {inst iterm} {
    lassign [pin_center $iterm] x y
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

set macro_gates {}
set direct_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        dict lappend macro_gates [[$driver getInst] getName] $clock_pin
    } else {
        lappend direct_macros $clock_pin
    }
}

# Each macro clock pin loads its gate with 25 fF, which gives an ICGx1 over
# 300 ps of slew at the slow corner, so every SRAM gate is an ICGx4.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gate_pins {}
dict for {gate_name clock_pins} $macro_gates {
    set gate [$block findInst $gate_name]
    $gate swapMaster $gate_master
    place_beside $gate [lindex $clock_pins 0]
    lappend gate_pins [lindex $clock_pins 0] [[lindex $clock_pins 0] getNet]
    set copy 0
    foreach clock_pin [lrange $clock_pins 1 end] {
        incr copy
        set twin [odb::dbInst_create $block $gate_master ${gate_name}_copy$copy]
        foreach pin {CLK ENA SE} {
            [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[[$clock_pin getNet] getName]_copy$copy"]
        [$twin findITerm GCLK] connect $net
        $clock_pin disconnect
        $clock_pin connect $net
        place_beside $twin $clock_pin
        lappend gate_pins $clock_pin $net
    }
}
puts "cts: [dict size $macro_gates] SRAM clock gates, [expr {[llength $gate_pins] / 2}] gated macros, [llength $direct_macros] ungated"

# The macros leave the clock network while the tree is built, so the tree
# builder makes no separate macro tree for them.
foreach {clock_pin net} $gate_pins { $clock_pin disconnect }
foreach clock_pin $direct_macros { $clock_pin disconnect }
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================
# The trunk is planned on M5 (19 ohm/um against the kit's 51 ohm/um
# average). Dummy loads stay off because the tree builder finds no master
# for them once scenes name their libraries (CTS-0118).
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
set root_buffer  BUFx16f_ASAP7_75t_L
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# ============================================================================
# Clock arrivals
# ============================================================================
# Latest rise of a clock at a pin at the slow corner. The timing graph must
# be up to date, which a slack query ensures.
proc clock_arrival {pin clock} {
    set latest 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ SS \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
            set latest [expr {max($latest, [$path arrival])}]
        }
    }
    $paths finish
    return [sta::time_sta_ui $latest]
}

proc mean_flop_arrival {clock} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} continue
        set sum [expr {$sum + [clock_arrival $pin $clock]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
    return [[[$driver getInst] findITerm A] getNet]
}

# Nets from the clk port down to the given net, or nothing if a gate or a
# logic cell lies between them
proc trunk_to {net} {
    set nets [list $net]
    while {![llength [$net getBTerms]]} {
        set net [parent $net]
        if {$net eq ""} { return {} }
        set nets [linsert $nets 0 $net]
    }
    return $nets
}

# ============================================================================
# Gated branches
# ============================================================================
# The tree builder balances the branches behind clock gates against the
# ungated tree only coarsely, and on this block they came out up to 75 ps
# early at the slow corner, each branch within a few picoseconds. Every gate
# whose flops are early on average gets delay buffers ahead of its clock
# input, which takes most of the hold repair off the scan chains.

# The gate, or "ungated", that a register clock net comes from
proc clock_source {net} {
    for {set level 0} {$level < 64} {incr level} {
        if {[llength [$net getBTerms]]} { return ungated }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst getName] }
        if {![string match BUF* $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc branch_means {} {
    sta::worst_slack_cmd max
    set sources [dict create]
    set sums [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![regexp {^(SDF|DFF)} [get_property [$pin instance] ref_name]]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set name [$net getName]
        if {![dict exists $sources $name]} { dict set sources $name [clock_source $net] }
        set source [dict get $sources $name]
        if {$source eq ""} continue
        dict lappend sums $source [clock_arrival $pin clk]
    }
    return [dict map {source values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Each source is delayed ahead of its gate's clock input, or for the ungated
# flops ahead of the first buffer below the clk port
set source_pins [dict create]
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    dict set source_pins [[sta::sta_to_db_inst $cell] getName] [get_pins -of_objects $cell -filter "name == CLK"]
}
foreach pin [all_registers -clock clk -clock_pins] {
    set trunk [trunk_to [[sta::sta_to_db_pin $pin] getNet]]
    if {[llength $trunk] < 2} continue
    set root [[[lindex $trunk 1] getFirstOutput] getInst]
    dict set source_pins ungated [get_pins -of_objects [get_cells -filter "name == [$root getName]"] -filter "name == A"]
    break
}

set branch_buffer BUFx2_ASAP7_75t_L
set branch_tolerance 5.0
set branch_delays 0
proc delay_branches {counts} {
    dict for {source count} $counts {
        for {set index 0} {$index < $count} {incr index} {
            incr ::branch_delays
            insert_buffer -buffer_cell $::branch_buffer -load_pins [dict get $::source_pins $source] \
                -buffer_name branch_delay$::branch_delays -net_name branch_delayed$::branch_delays
        }
    }
    estimate_parasitics -placement
    return [branch_means]
}

# One buffer on every early source shows the delay that each buffer adds
# there, and sets the count for the rest
estimate_parasitics -placement
set means [branch_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set early [dict filter $means script {source mean} { expr {$mean < $latest - $branch_tolerance} }]
set delayed [delay_branches [dict map {source mean} $early { expr 1 }]]
set counts [dict create]
dict for {source mean} $early {
    set step [expr {max(1.0, [dict get $delayed $source] - $mean)}]
    dict set counts $source [expr {max(0, int(round(($latest - [dict get $delayed $source]) / $step)))}]
}
set means [delay_branches $counts]
puts [format "cts: %d delay buffers on %d clock sources, source means %.1f to %.1f ps" \
    $branch_delays [dict size $early] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
detailed_placement

# ============================================================================
# Macros on the register tree
# ============================================================================
# Each bank column gets a clock buffer of its own, which drives the SRAM gates
# of its four slice macros and its owner map. The column buffers hang on the
# ungated trunk of the register tree, at the net that brings the macro clock
# pins nearest the mean arrival at the flops. Balanced with the flops, the
# SRAM inputs need hold buffers, but the relocate stage, which ends at those
# inputs, keeps its whole cycle.

# Column buffers at the centre of the clock inputs they drive
set column_buffer BUFx12_ASAP7_75t_L
set columns [dict create]
foreach {clock_pin net} $gate_pins {
    $clock_pin connect $net
    set column [[[$clock_pin getInst] getBBox] xMin]
    dict lappend columns $column [[[$net getFirstOutput] getInst] findITerm CLK]
}
foreach clock_pin $direct_macros {
    dict lappend columns [[[$clock_pin getInst] getBBox] xMin] $clock_pin
}
set column_buffers {}
set index 0
foreach column [lsort -integer [dict keys $columns]] {
    set buffer [odb::dbInst_create $block [$db findMaster $column_buffer] sram_column_buffer$index]
    set net [odb::dbNet_create $block sram_column_clock$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    set inputs [dict get $columns $column]
    foreach input $inputs {
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
        lassign [[$input getInst] getLocation] input_x input_y
        set x [expr {$x + $input_x / [llength $inputs]}]
        set y [expr {$y + $input_y / [llength $inputs]}]
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend column_buffers $buffer
    incr index
}
detailed_placement

# The trunk ends at the ungated leaf nearest the column buffers
set centre_x 0
set centre_y 0
foreach buffer $column_buffers {
    lassign [$buffer getLocation] x y
    set centre_x [expr {$centre_x + $x / [llength $column_buffers]}]
    set centre_y [expr {$centre_y + $y / [llength $column_buffers]}]
}
set trunk {}
set trunk_distance 0
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {[llength $trunk] && $distance >= $trunk_distance} continue
    set path [trunk_to [$iterm getNet]]
    if {[llength $path]} {
        set trunk $path
        set trunk_distance $distance
    }
}
if {![llength $trunk]} { error "cts: no ungated path from clk to a flop" }

set macro_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    set column [[[[sta::sta_to_db_pin $pin] getInst] getBBox] xMin]
    dict lappend macro_pins [lsearch [lsort -integer [dict keys $columns]] $column] $pin
}

# Down the trunk, each column keeps the net with the least difference between
# its macros' mean arrival and the flops'. Arrivals only grow on the way down.
set best [dict create]
foreach net $trunk {
    foreach buffer $column_buffers {
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $net
    }
    estimate_parasitics -placement
    set core_mean [mean_flop_arrival clk]
    set later 0
    for {set index 0} {$index < [llength $column_buffers]} {incr index} {
        set sum 0.0
        foreach pin [dict get $macro_pins $index] { set sum [expr {$sum + [clock_arrival $pin clk]}] }
        set offset [expr {$sum / [llength [dict get $macro_pins $index]] - $core_mean}]
        if {![dict exists $best $index] || abs($offset) < abs([lindex [dict get $best $index] 1])} {
            dict set best $index [list $net $offset]
        }
        if {$offset > 0} { incr later }
    }
    if {$later == [llength $column_buffers]} break
}
for {set index 0} {$index < [llength $column_buffers]} {incr index} {
    lassign [dict get $best $index] net offset
    set input [[lindex $column_buffers $index] findITerm A]
    $input disconnect
    $input connect $net
    puts [format "cts: column %d clocked from %s, macros %+.1f ps from the flops' mean" $index [$net getName] $offset]
}

# The branch that the tree builder made for the gates now drives nothing
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} continue
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
    }
}
estimate_parasitics -placement
set core_mean [mean_flop_arrival clk]

# ============================================================================
# Register-port clock
# ============================================================================
# The shift mode clocks both domains in phase, and the register-port data
# cross into clk with no exception there. rp_clk therefore gets a delay chain
# at its root that brings its mean arrival to that of clk at the slow corner,
# so those crossings meet hold without buffers in the data paths. The first
# buffer gives the delay of each.
set delay_buffer BUFx4_ASAP7_75t_L
set rp_box [[lindex [[$block findBTerm rp_clk] getBPins] 0] getBBox]
set rp_location [list [expr {([$rp_box xMin] + [$rp_box xMax]) / 2.0 / $dbu + 3.0}] \
                      [expr {([$rp_box yMin] + [$rp_box yMax]) / 2.0 / $dbu}]]
set rp_mean [mean_flop_arrival rp_clk]
set inserted 0
proc delay_rp_clk {count} {
    for {set index 0} {$index < $count} {incr index} {
        incr ::inserted
        insert_buffer -net rp_clk -buffer_cell $::delay_buffer -location $::rp_location \
            -buffer_name rp_clk_delay$::inserted -net_name rp_clk_delayed$::inserted
    }
    estimate_parasitics -placement
    return [mean_flop_arrival rp_clk]
}
if {$rp_mean < $core_mean} {
    set delayed [delay_rp_clk 1]
    set step [expr {max(1.0, $delayed - $rp_mean)}]
    set missing [expr {int(round(($core_mean - $delayed) / $step))}]
    if {$missing > 0} { set delayed [delay_rp_clk $missing] }
    puts [format "cts: %d delay buffers on rp_clk, mean arrival %.1f ps against %.1f ps of clk" \
        $inserted $delayed $core_mean]
}
detailed_placement

# ============================================================================
# Far clock sinks
# ============================================================================
# Sink clustering leaves a few registers far from the buffer of their leaf:
# on the t2 tree one operand capture flop of each collector sat 100 um from
# its leaf buffer and the scan lockup latch 85 um from its own, and those
# clock pins reached 75 to 95 ps of slew at the slow corner against the
# sign-off limit of 60 ps. Each sink further than the reach below from its
# leaf driver gets a buffer beside it, shared with the far sinks of the same
# leaf that lie within the reach of the first.
set leaf_reach_um 40.0
set far_buffer BUFx4_ASAP7_75t_L

proc iterm_um {iterm} {
    lassign [pin_center $iterm] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc distance_um {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set far_sinks [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set at [iterm_um $iterm]
    if {[distance_um $at [iterm_um $driver]] > $leaf_reach_um} {
        dict lappend far_sinks [$net getName] [list $pin $at]
    }
}
set far_buffers 0
dict for {net_name sinks} $far_sinks {
    while {[llength $sinks]} {
        set first [lindex [lindex $sinks 0] 1]
        set group {}
        set rest {}
        foreach sink $sinks {
            if {[distance_um [lindex $sink 1] $first] <= $leaf_reach_um} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set sinks $rest
        set x 0.0
        set y 0.0
        set pins {}
        foreach sink $group {
            lappend pins [lindex $sink 0]
            set x [expr {$x + [lindex [lindex $sink 1] 0] / [llength $group]}]
            set y [expr {$y + [lindex [lindex $sink 1] 1] / [llength $group]}]
        }
        incr far_buffers
        insert_buffer -buffer_cell $far_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name clock_far_buffer$far_buffers -net_name clock_far$far_buffers
        puts [format "cts: %d far sinks of %s buffered at (%.1f, %.1f)" [llength $pins] $net_name $x $y]
    }
}
foreach inst [$block getInsts] {
    if {![string match clock_far_buffer* [$inst getName]]} continue
    [[$inst findITerm Y] getNet] setSigType CLOCK
}
puts "cts: $far_buffers buffers for far clock sinks"
detailed_placement

# ============================================================================
# Timing repair
# ============================================================================
# The port delays follow the built tree once the constraints are read again.
set ::clock_tree_built 1
read_mode_sdc func
release_scan_enable
estimate_parasitics -placement
report_scenes "cts: before repair"

# The scan chains join QN straight to the next SI, which at the fast corner
# leaves about 28 ps of clock-to-output against 13 ps of hold time and
# uncertainty. The margin is held to 10 ps so that chains between flops of
# one leaf need no buffer, and the buffer limit is raised for the rest.
set hold_margin 10
repair_timing -setup -verbose
repair_hold $hold_margin 40
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_scenes "cts: after repair"
report_clock_pin_slews "cts: clock pins"
report_clocks
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded > $out_dir/worst_path.rpt
report_design_area
puts "cts: [expr {[clock seconds] - $start}] s"

# Clock and repair buffers came in after the last connect. The shift pass
# (cts_shift.tcl) reads this database and writes the stage's own.
write_setup_budget $out_dir/setup_budget.txt
global_connect
write_db $out_dir/${design}_func.odb
