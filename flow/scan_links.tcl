# ----------------------------------------------------------------------------
# scan_links.tcl  Every scan link of a database with its clocks and hold cells
# ----------------------------------------------------------------------------
# One line a scan input: the capturing flop, the flop whose QN launches into
# it (through any hold-repair cells, named hold<N>), the number of those
# cells, both clock pins' earliest arrival at the one corner read, the clock
# gate (or "ungated") that each flop's clock comes from, both leaf nets, the
# distance between the two flops and the hold slack at the scan input.
# flow/scan_links.py sums the file by class.
#
# LINK_DB      the database (a global-route one is timed on its routes)
# LINK_CORNER  SS, TT or FF
# LINK_OUT     the file to write

source flow/load.tcl
source flow/scenes.tcl

foreach name {LINK_DB LINK_CORNER LINK_OUT} {
    if {![info exists ::env($name)]} { error "scan_links: $name is not set" }
}
if {![file exists $::env(LINK_DB)]} { error "scan_links: $::env(LINK_DB) does not exist" }
set corner $::env(LINK_CORNER)

read_db $::env(LINK_DB)
read_scenes func [list $corner]
set_estimates
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_mode_sdc func
release_scan_enable
set_propagated_clock [all_clocks]
if {[string match *groute* $::env(LINK_DB)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
sta::worst_slack_cmd min
set block [ord::get_db_block]

# Earliest rise of the propagated clock at a clock pin
proc early_arrival {pin} {
    set best ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*clock prop*" [$path tag]]} {
            if {$best eq "" || [$path arrival] < $best} { set best [$path arrival] }
        }
    }
    $paths finish
    if {$best eq ""} { error "scan_links: no propagated clock at [get_full_name $pin]" }
    return [sta::time_sta_ui $best]
}

# The gate, or "ungated", that a register clock net comes from (as in cts.tcl)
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

set out [open $::env(LINK_OUT) w]
puts $out "# scan_links.tcl of $::env(LINK_DB) at $corner"
puts $out "capture launch hold_cells capture_ps launch_ps capture_source launch_source capture_leaf launch_leaf distance_um slack_ps"
set links 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    set net [$si getNet]
    set cells 0
    set launch ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { set launch port; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[string match hold* [$source getName]]} {
            incr cells
            set net [[$source findITerm A] getNet]
            continue
        }
        set launch $source
        break
    }
    if {$launch eq ""} { error "scan_links: no driver behind [$inst getName]/SI" }
    set clock_pin [$inst findITerm CLK]
    set arrival [early_arrival [get_pins [$inst getName]/CLK]]
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    set line [list [$inst getName]]
    if {$launch eq "port" || [$launch findITerm CLK] eq "NULL"} {
        set name [expr {$launch eq "port" ? "port" : [$launch getName]}]
        lappend line $name $cells [format %.2f $arrival] - [clock_source [$clock_pin getNet]] - [[$clock_pin getNet] getName] - - $slack
    } else {
        set launch_pin [$launch findITerm CLK]
        lassign [$inst getLocation] x1 y1
        lassign [$launch getLocation] x2 y2
        lappend line [$launch getName] $cells [format %.2f $arrival] \
            [format %.2f [early_arrival [get_pins [$launch getName]/CLK]]] \
            [clock_source [$clock_pin getNet]] [clock_source [$launch_pin getNet]] \
            [[$clock_pin getNet] getName] [[$launch_pin getNet] getName] \
            [format %.1f [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$block getDbUnitsPerMicron])}]] $slack
    }
    puts $out [join $line " "]
    incr links
}
close $out
if {$links == 0} { error "scan_links: no scan input in $::env(LINK_DB)" }
puts "scan_links: $links scan links written to $::env(LINK_OUT)"
