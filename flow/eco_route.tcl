# ----------------------------------------------------------------------------
# eco_route.tcl  Scratch detailed route of an ECO's touched nets
# ----------------------------------------------------------------------------
# Run by flow/eco_buffer.tcl in an OpenROAD session of its own, on the DEF
# that the ECO wrote. Every routed net that the ECO did not touch is held:
# its wires become special wires of the same shapes and the net is made
# special, so that the router reads it as fixed metal, gives its pins no
# access points and routes only the nets without wires. The touched nets'
# new wires are then copied back into the ECO's own database, which this
# session never writes; the held nets there keep their wires untouched.
# Signoff help, closing, ECOs: "make each held net special, with its shapes
# as special wires, route the changed nets, and splice their wiring".
#
# Inputs in $env(ECO_ROUTE_DIR), written by the ECO:
#   lefs.txt      the LEF files, the technology first
#   patched.def   the block with the touched nets' wires destroyed
#   guides.txt    the global route's guides of the touched nets
#   touched.txt   the touched nets, one a line
#   layers.txt    signal and clock layer ranges for set_routing_layers
# Outputs there: routed.odb, routed.def, drc.rpt, and eco_route.ok when
# the route ended clean.

set dir $::env(ECO_ROUTE_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set start [clock seconds]

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

foreach lef [read_lines $dir/lefs.txt] { read_lef $lef }
read_def $dir/patched.def
set block [ord::get_db_block]
set touched [read_lines $dir/touched.txt]
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} { error "eco_route: touched net $name not in the DEF" }
}

# ============================================================================
# Guides of the touched nets only
# ============================================================================
set wanted [dict create]
foreach name $touched { dict set wanted $name 1 }
set channel [open $dir/guides.txt]
set out [open $dir/touched.guide w]
set keep 0
set kept 0
while {[gets $channel line] >= 0} {
    if {!$keep && [dict exists $wanted $line]} {
        set keep 1
        incr kept
    }
    if {$keep} {
        puts $out $line
        if {$line eq ")"} { set keep 0 }
    }
}
close $channel
close $out
if {$kept != [llength $touched]} {
    error "eco_route: guides for $kept of [llength $touched] touched nets"
}
read_guides $dir/touched.guide

# ============================================================================
# Held nets
# ============================================================================
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $wanted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held as special wires ($shapes shapes), [llength $touched] to route"

# ============================================================================
# Window
# ============================================================================
# The gcell grid is narrowed to the touched nets' guides and a margin, so
# that the router's workers cover only that part of the block.
set grid [$block getGCellGrid]
if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "eco_route: the gcell grid has more than one pattern"
}
lassign [$grid getGridPatternX 0] grid_x0 grid_nx grid_sx
lassign [$grid getGridPatternY 0] grid_y0 grid_ny grid_sy
set xs {}
set ys {}
foreach name $touched {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
if {![llength $xs]} { error "eco_route: no guide for the nets to route" }
set margin 10
set i0 [expr {max(0, ([tcl::mathfunc::min {*}$xs] - $grid_x0) / $grid_sx - $margin)}]
set i1 [expr {min($grid_nx - 1, ([tcl::mathfunc::max {*}$xs] - $grid_x0) / $grid_sx + $margin)}]
set j0 [expr {max(0, ([tcl::mathfunc::min {*}$ys] - $grid_y0) / $grid_sy - $margin)}]
set j1 [expr {min($grid_ny - 1, ([tcl::mathfunc::max {*}$ys] - $grid_y0) / $grid_sy + $margin)}]
set um [expr {double([$block getDbUnitsPerMicron])}]
puts [format "eco_route: window %.2f %.2f %.2f %.2f um, %.1f%% of the grid" \
          [expr {($grid_x0 + $i0 * $grid_sx) / $um}] [expr {($grid_y0 + $j0 * $grid_sy) / $um}] \
          [expr {($grid_x0 + ($i1 + 1) * $grid_sx) / $um}] [expr {($grid_y0 + ($j1 + 1) * $grid_sy) / $um}] \
          [expr {100.0 * ($i1 - $i0 + 1) * ($j1 - $j0 + 1) / ($grid_nx * $grid_ny)}]]
$grid resetGrid
$grid addGridPatternX [expr {$grid_x0 + $i0 * $grid_sx}] [expr {$i1 - $i0 + 1}] $grid_sx
$grid addGridPatternY [expr {$grid_y0 + $j0 * $grid_sy}] [expr {$j1 - $j0 + 1}] $grid_sy

# ============================================================================
# Route
# ============================================================================
lassign [read_lines $dir/layers.txt] signal_layers clock_layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_start [clock seconds]
detailed_route -output_drc $dir/drc.rpt -drc_report_iter_step 10 -verbose 1
puts "eco_route: detailed route [expr {[clock seconds] - $route_start}] s"

set channel [open $dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set unrouted {}
foreach name $touched {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
puts "eco_route: $violations violations, [llength $unrouted] touched nets without wires"
write_db $dir/routed.odb
write_def $dir/routed.def
puts "eco_route: [expr {[clock seconds] - $start}] s"
if {$violations || [llength $unrouted]} {
    error "eco_route: $violations violations, unrouted: $unrouted"
}
set channel [open $dir/eco_route.ok w]
puts $channel "$held held, [llength $touched] routed, $violations violations"
close $channel
