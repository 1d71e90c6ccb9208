# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, taps and power grid
# ----------------------------------------------------------------------------

source flow/load.tcl
read_layouts
read_libraries SS
read_verilog build/synth/$design.v
link_design $design
read_sdc constraints/${flow_constraints}_func.sdc

set out_dir build/floorplan
file mkdir $out_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline
# ============================================================================
# The outline was fixed at RTL freeze from the cell and macro area at the
# starting utilization, with the east edge 1.4 times the north edge. Later
# RTL keeps it, since a core one row taller put the top macro row off the
# core grid. The utilization it gives the present netlist is reported.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[$block getDb] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

set core_width  [expr {round($core_width_um / $site_width) * $site_width}]
set core_height [expr {round($core_height_um / $row_height) * $row_height}]

# The die margin holds the pins clear of the rails and straps
set margin [expr {4 * $row_height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

puts [format "outline: cells %.0f um2, macros %.0f um2, utilization %.3f" $cell_area $macro_area \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "outline: core %.0f um2, %.3f x %.3f um (east/north %.3f)" \
    [expr {$core_width * $core_height}] $core_width $core_height [expr {$core_height / $core_width}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit_dir/openroad/make_tracks.tcl
set_estimates

odb::dbDoubleProperty_create $block start_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block start_macro_area_um2 $macro_area

# ============================================================================
# Stripes
# ============================================================================
# North to south: stripe 0, stripe 1, control spine, stripe 2, stripe 3.
# Each stripe is a macro row plus a channel on the side nearer the spine.
set stripe_height [expr {$stripe_macro_um + $stripe_channel_um}]
set spine_height  [expr {$core_height - 4 * $stripe_height}]
puts [format "stripes: %.1f um each, spine %.1f um" $stripe_height $spine_height]
if {$spine_height < $spine_min_um} {
    error "floorplan: the spine is [format %.1f $spine_height] um, below $spine_min_um um; the outline does not hold the macro stack"
}

set spine_y0 [expr {$core_y0 + 2 * $stripe_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set band(0)  [list [expr {$core_y1 - $stripe_height}] $core_y1]
set band(1)  [list $spine_y1 [expr {$spine_y1 + $stripe_height}]]
set band(2)  [list [expr {$core_y0 + $stripe_height}] $spine_y0]
set band(3)  [list $core_y0 [expr {$core_y0 + $stripe_height}]]
set macro_y(0) [expr {$core_y1 - $stripe_macro_um}]
set macro_y(1) [expr {$spine_y1 + $stripe_channel_um}]
set macro_y(2) [expr {$core_y0 + $stripe_height}]
set macro_y(3) $core_y0

# ============================================================================
# Macros
# ============================================================================
# Columns are banks 0 to 3 from west to east, rows are slices. Every macro is
# mirrored (MY) so its M4 pins face east into the channel that follows it.
set bank_master  [[$block getDb] findMaster fakeram_256x64]
set owner_master [[$block getDb] findMaster fakeram7_64x28]
set bank_width   [expr {double([$bank_master getWidth]) / $dbu}]
set owner_height [expr {double([$owner_master getHeight]) / $dbu}]
set column_pitch [expr {$bank_width + $column_channel_um}]

set placed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
        if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.g_slice\\?\[(\d+)\\?\]} $name -> bank slice]} {
            error "floorplan: $name is not named by bank and slice"
        }
        set x [expr {$core_x0 + $bank * $column_pitch}]
        set y $macro_y($slice)
    } elseif {$master eq "fakeram7_64x28"} {
        if {![regexp {g_owner\\?\[(\d+)\\?\]} $name -> bank]} {
            error "floorplan: $name is not named by bank"
        }
        set x [expr {$core_x0 + $bank * $column_pitch}]
        set y [expr {($spine_y0 + $spine_y1 - $owner_height) / 2}]
    } else {
        continue
    }
    # place_macro snaps the origin so that the mirrored pins sit on M4 tracks
    place_macro -macro_name $name -orientation MY -location [list $x $y]
    incr placed
}
if {$placed != 20} {
    error "floorplan: placed $placed macros, expected 16 banks and 4 owner maps"
}
set macro_east [expr {$core_x0 + 3 * $column_pitch + $bank_width}]

# ============================================================================
# Macro legality
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core_box [$block getCoreArea]
set grid [[[$block getDb] getTech] getManufacturingGrid]
set faults 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        puts "macro: [$inst getName] lies outside the core"
        incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid || [$inst getOrient] ne "MY"} {
        puts "macro: [$inst getName] is off grid or not MY"
        incr faults
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "macro: [$inst getName] overlaps [$other getName]"
            incr faults
        }
    }
}
if {$faults} { error "floorplan: $faults macro faults" }

# ============================================================================
# Rows, taps and blockages
# ============================================================================
# Rows stop a halo short of every macro, and slivers of row left between
# macros are dropped.
set halo [expr {round($macro_halo_um / $site_width) * $site_width}]
tapcell -distance $tap_distance_um \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo \
    -row_min_width $row_min_um

# The channels between macros are kept for pin access, hold buffers and the
# crossbar wires, so logic is held out of them during global placement.
set array_x0 $core_x0
set array_x1 $macro_east
foreach slice {0 1 2 3} {
    lassign $band($slice) y0 y1
    if {$slice < 2} {
        create_blockage -soft -region [list $array_x0 $y0 $array_x1 $macro_y($slice)]
    } else {
        create_blockage -soft -region [list $array_x0 [expr {$macro_y($slice) + $stripe_macro_um}] $array_x1 $y1]
    }
    for {set bank 0} {$bank < 3} {incr bank} {
        set x0 [expr {$core_x0 + $bank * $column_pitch + $bank_width}]
        create_blockage -soft -region [list $x0 $macro_y($slice) [expr {$x0 + $column_channel_um}] \
            [expr {$macro_y($slice) + $stripe_macro_um}]]
    }
}

# Each tie cell gets its own load, so none of them spans the block
repair_tie_fanout -separation $tie_separation_um [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation_um [lindex $tie_high 0]/[lindex $tie_high 1]

# ============================================================================
# Pins
# ============================================================================
# Nearest routing track of a layer
proc track {layer_name axis value} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$axis eq "y"} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set pitch  [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set pitch  [lindex [$grid getGridPatternX 0] 2]
    }
    set index [expr {round(($value * $dbu - $origin) / double($pitch))}]
    return [expr {double($origin + $index * $pitch) / $dbu}]
}

# Spreads an ordered pin list over one stretch of an edge, alternating layers
proc place_side {side names layers from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [expr {$from + $index * $step}]
        switch $side {
            east  { set location [list [expr {double([$die xMax]) / $dbu}] [track $layer y $along]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] [track $layer y $along]] }
            north { set location [list [track $layer x $along] [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list [track $layer x $along] [expr {double([$die yMin]) / $dbu}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Bits of a bus from the highest down
proc bus {name width {low 0}} {
    set bits {}
    for {set bit [expr {$low + $width - 1}]} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

# East: lane-major from north to south, each lane pair inside its stripe
set edge_margin 1.0
for {set lane 0} {$lane < 8} {incr lane} {
    set lane_pins($lane) [concat [bus opnd_src0 32 [expr {32 * $lane}]] [bus opnd_src1 32 [expr {32 * $lane}]] \
                                 [bus opnd_src2 32 [expr {32 * $lane}]] [bus wb_data 32 [expr {32 * $lane}]] \
                                 [list "wb_mask\[$lane\]"]]
}
foreach slice {0 1 2 3} {
    lassign $band($slice) y0 y1
    set names [concat $lane_pins([expr {2 * $slice}]) $lane_pins([expr {2 * $slice + 1}])]
    place_side east $names $east_pin_layers [expr {$y1 - $edge_margin}] [expr {$y0 + $edge_margin}]
}
set lane_control [concat opnd_valid opnd_ready [bus opnd_tag 6] [bus opnd_part 2] opnd_error \
                         wb_valid wb_ready [bus wb_slot 4] [bus wb_reg 7] [bus wb_part 2]]
place_side east $lane_control $east_pin_layers [expr {$spine_y1 - $edge_margin}] [expr {$spine_y0 + $edge_margin}]

# North: dispatch, release, clock and reset, decoded operation over the logic
set north_pins [concat disp_valid disp_ready [bus disp_slot 4] [bus disp_width 2] [bus disp_regs 8] disp_error \
                       rel_valid rel_ready [bus rel_slot 4] rst_n clk \
                       op_valid op_ready [bus op_slot 4] [bus op_tag 6] [bus op_src_en 3] \
                       [bus op_src0 7] [bus op_src1 7] [bus op_src2 7]]
place_side north $north_pins $north_pin_layers [expr {$macro_east + $edge_margin}] [expr {$core_x1 - $edge_margin}]

# West: register port into the spine
set west_pins [concat rp_clk rp_rst_n rp_req rp_ack rp_write [bus rp_addr 8] [bus rp_wdata 32] [bus rp_rdata 32]]
place_side west $west_pins $west_pin_layers [expr {$spine_y1 - $edge_margin}] [expr {$spine_y0 + $edge_margin}]

# South: one scan_in and scan_out pair for each chain, west to east
set south_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == $scan_chains / 2 - 1} { lappend south_pins scan_en }
}
place_side south $south_pins $south_pin_layers [expr {$macro_east + $edge_margin}] [expr {$core_x1 - $edge_margin}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: pins without a place: $unplaced" }

# ============================================================================
# Power grid
# ============================================================================
source flow/pdn.tcl

# ============================================================================
# Results
# ============================================================================
write_db $out_dir/$design.odb
puts [format "floorplan: %d instances, %d pins" [llength [$block getInsts]] [llength [$block getBTerms]]]
