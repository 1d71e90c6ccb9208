# ----------------------------------------------------------------------------
# floorplan_check.tcl  Placed floorplan and scan against their targets
# ----------------------------------------------------------------------------

source flow/settings.tcl
set database build/place/$design.odb
if {[info exists ::env(FLOORPLAN_DB)]} { set database $::env(FLOORPLAN_DB) }
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

# One result line for each item
proc verdict {item passed detail} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $detail"
    if {!$passed} { incr ::failures }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Outline and utilization
# ============================================================================
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set ratio       [expr {$core_height / $core_width}]
verdict outline [expr {abs($ratio - $east_north_ratio) <= 0.02 * $east_north_ratio}] \
    [format "core %.2f x %.2f um, east/north %.3f (target %.2f)" $core_width $core_height $ratio $east_north_ratio]

set start_cells  [odb::dbDoubleProperty_find $block start_cell_area_um2]
set start_macros [odb::dbDoubleProperty_find $block start_macro_area_um2]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$start_cells eq "NULL" || $start_macros eq "NULL"} {
    verdict utilization 0 "the database holds no starting cell area"
} else {
    set start_utilization_found [expr {([$start_cells getValue] + [$start_macros getValue]) / $core_area}]
    verdict utilization [expr {abs($start_utilization_found - $start_utilization) <= 0.01}] \
        [format "starting %.1f%% (target %.0f%%), placed %.1f%%" \
            [expr {100 * $start_utilization_found}] [expr {100 * $start_utilization}] [expr {100 * $placed_utilization}]]
}

# ============================================================================
# Macros
# ============================================================================
set banks  {}
set owners {}
set misoriented {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x64 fakeram7_64x28}} continue
    if {[$inst getOrient] ne "MY"} { lappend misoriented [$inst getName] }
    lassign [$inst getLocation] x y
    if {$master eq "fakeram_256x64" &&
        [regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.g_slice\\?\[(\d+)\\?\]} [$inst getName] -> bank slice]} {
        lappend banks [list $bank $slice $x $y]
    } elseif {$master eq "fakeram7_64x28" && [regexp {g_owner\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        lappend owners [list $bank $x $y]
    }
}
verdict macros [expr {[llength $banks] == 16 && [llength $owners] == 4 && ![llength $misoriented]}] \
    "[llength $banks] fakeram_256x64, [llength $owners] fakeram7_64x28, not MY: [llength $misoriented]"

# Columns are banks from west to east, rows are slices from north to south
set grid_faults 0
foreach first $banks {
    foreach second $banks {
        lassign $first bank slice x y
        lassign $second other_bank other_slice other_x other_y
        if {$bank < $other_bank && $x >= $other_x} { incr grid_faults }
        if {$bank == $other_bank && $x != $other_x} { incr grid_faults }
        if {$slice < $other_slice && $y <= $other_y} { incr grid_faults }
        if {$slice == $other_slice && $y != $other_y} { incr grid_faults }
    }
}
foreach owner $owners {
    lassign $owner bank x y
    foreach entry $banks {
        lassign $entry column slice bank_x bank_y
        if {$column == $bank && $x != $bank_x} { incr grid_faults }
        if {$slice == 1 && $y >= $bank_y} { incr grid_faults }
        if {$slice == 2 && $y <= $bank_y} { incr grid_faults }
    }
}
verdict "macro grid" [expr {$grid_faults == 0}] "$grid_faults macros out of bank column or slice row"

# ============================================================================
# Keep-outs
# ============================================================================
# The flow snaps the halo to whole sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {round($macro_halo_um * $dbu / $site_width) * $site_width - 1}]
set row_faults 0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macros {
        if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
            incr row_faults
        }
    }
}
set blockages [llength [$block getBlockages]]
verdict keep-outs [expr {$row_faults == 0 && $blockages > 0}] \
    "rows inside a macro halo: $row_faults, placement blockages over the macro channels: $blockages"

# ============================================================================
# Pins
# ============================================================================
# Edge, layer and position along the edge of a pin
proc side_of {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMax] == [$die xMax]} { return [list east  [[$box getTechLayer] getName] [$box yMax]] }
    if {[$box xMin] == [$die xMin]} { return [list west  [[$box getTechLayer] getName] [$box yMax]] }
    if {[$box yMax] == [$die yMax]} { return [list north [[$box getTechLayer] getName] [$box xMax]] }
    if {[$box yMin] == [$die yMin]} { return [list south [[$box getTechLayer] getName] [$box xMax]] }
    return [list inside [[$box getTechLayer] getName] 0]
}

set side_faults {}
set east_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend side_faults "$name unplaced"
        continue
    }
    lassign [side_of $bterm] side layer position
    switch -glob $name {
        opnd_* - wb_*                              { set expected east;  set layers $east_pin_layers }
        clk - rst_n - disp_* - rel_* - op_*        { set expected north; set layers $north_pin_layers }
        rp_*                                       { set expected west;  set layers $west_pin_layers }
        scan_*                                     { set expected south; set layers $south_pin_layers }
        default                                    { set expected none;  set layers {} }
    }
    if {$side ne $expected || $layer ni $layers} { lappend side_faults "$name $side $layer" }
    if {$side eq "east"} { lappend east_pins [list $name $position] }
}
verdict "pin sides" [expr {![llength $side_faults]}] \
    "[llength [$block getBTerms]] pins, misplaced: [llength $side_faults] [lrange $side_faults 0 4]"

# Bits of a bus from the highest down
proc bus {name width {low 0}} {
    set bits {}
    for {set bit [expr {$low + $width - 1}]} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}
set expected_order {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend expected_order opnd_valid opnd_ready {*}[bus opnd_tag 6] {*}[bus opnd_part 2] opnd_error \
            wb_valid wb_ready {*}[bus wb_slot 4] {*}[bus wb_reg 7] {*}[bus wb_part 2]
    }
    foreach bus_name {opnd_src0 opnd_src1 opnd_src2 wb_data} {
        lappend expected_order {*}[bus $bus_name 32 [expr {32 * $lane}]]
    }
    lappend expected_order "wb_mask\[$lane\]"
}
set found_order {}
foreach entry [lsort -integer -decreasing -index 1 $east_pins] { lappend found_order [lindex $entry 0] }
set first_difference -1
for {set index 0} {$index < [llength $expected_order]} {incr index} {
    if {[lindex $found_order $index] ne [lindex $expected_order $index]} {
        set first_difference $index
        break
    }
}
verdict "east order" [expr {$first_difference < 0 && [llength $found_order] == [llength $expected_order]}] \
    [expr {$first_difference < 0 ? "[llength $found_order] pins lane-major from north to south" :
        "pin [expr {$first_difference + 1}] from north is [lindex $found_order $first_difference], expected [lindex $expected_order $first_difference]"}]

# ============================================================================
# Scan chains
# ============================================================================
# From each scan_in, follow buffers to the next SI pin or lockup latch until
# the chain reaches a port.
proc next_in_chain {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

set lengths {}
set chain_faults {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            set end "branches into [llength $next]"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {$kind eq "flop"} { incr length }
        set output [expr {$kind eq "flop" ? "QN" : "Q"}]
        set net [[$object findITerm $output] getNet]
        if {$length > 100000} break
    }
    lappend lengths $length
    incr chained $length
    if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "chain $chain ends at '$end'" }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread   [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
verdict "scan chains" [expr {![llength $chain_faults] && $chained == $scan_flops && $spread <= $scan_balance}] \
    [format "%d chains of %s flops (spread %.1f%%), %d of %d scan flops chained %s" \
        $scan_chains [join $lengths /] [expr {100 * $spread}] $chained $scan_flops [join $chain_faults ", "]]

# ============================================================================
# Routing layers
# ============================================================================
set channel [open signoff/$design.limits.toml]
set limits [read $channel]
close $channel
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict "routing layers" [expr {$signal_max_layer eq $limit_top_layer && $clock_max_layer eq $limit_top_layer &&
                                $supply_pin_layer eq $limit_supply_layer && $supply_layers eq [list $limit_supply_layer]}] \
    "signals $signal_min_layer-$signal_max_layer, clocks $clock_min_layer-$clock_max_layer, supply pins on $supply_layers (limits: $limit_top_layer, $limit_supply_layer)"

if {$failures} {
    puts "floorplan check: $failures of 9 items failed"
    exit 1
}
puts "floorplan check: all 9 items passed"
