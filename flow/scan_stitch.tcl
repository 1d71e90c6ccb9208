# ----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch scan flops into chains by location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan flops by domain
# ============================================================================
set rp_names [dict create]
foreach cell [all_registers -clock rp_clk -cells] {
    dict set rp_names [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set rp_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[dict exists $rp_names [$inst getName]]} {
        lappend rp_flops [list $inst $x $y]
    } else {
        lappend core_flops [list $inst $x $y]
    }
}
set total [expr {[llength $core_flops] + [llength $rp_flops]}]

# ============================================================================
# Chains
# ============================================================================
# Chain k takes the k-th slab of clk flops from west to east, so its ends sit
# near its own scan pins on the south edge. Chain 7 takes fewer clk flops and
# ends with the register-port flops, so every chain has the same length.
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set quota($chain) [expr {$base + ($chain < $extra)}]
}
set last [expr {$scan_chains - 1}]
if {[llength $rp_flops] > $quota($last)} {
    error "scan stitch: [llength $rp_flops] register-port flops do not fit in chain $last"
}
set quota($last) [expr {$quota($last) - [llength $rp_flops]}]

# Each slab runs north on its west half and back south on its east half.
# Inside a half, flops behind one clock gate stay together, and the rest
# snake east and west through bands one stitch band high, so that chain
# neighbours share a clock leaf. Neighbours on different leaves are the
# short QN-to-SI paths that need hold buffers once the tree is built.
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    return [$net getName]
}

proc snake {entries band direction} {
    set bands [dict create]
    foreach entry $entries {
        set row [expr {int([lindex $entry 2] / $band)}]
        dict lappend bands $row $entry
    }
    set rows [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} { set rows [lsort -integer -decreasing $rows] }
    set result {}
    set east 1
    foreach row $rows {
        set line [lsort -real -index 1 [dict get $bands $row]]
        if {!$east} { set line [lreverse $line] }
        set result [concat $result $line]
        set east [expr {!$east}]
    }
    return $result
}

proc half_order {entries band direction} {
    set groups [dict create]
    foreach entry $entries {
        dict lappend groups [clock_group [lindex $entry 0]] $entry
    }
    set placed {}
    foreach group [dict keys $groups] {
        set members [dict get $groups $group]
        set y 0.0
        foreach entry $members { set y [expr {$y + [lindex $entry 2]}] }
        lappend placed [list $group [expr {$y / [llength $members]}]]
    }
    if {$direction eq "north"} {
        set placed [lsort -real -index 1 $placed]
    } else {
        set placed [lsort -real -decreasing -index 1 $placed]
    }
    set result {}
    foreach item $placed {
        set result [concat $result [snake [dict get $groups [lindex $item 0]] $band $direction]]
    }
    return $result
}

set stitch_band_dbu [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

# The slabs take the flops in west-to-east order of their clock groups (the
# mean x of each group's flops), each group's flops from west to east, so a
# group is split only where a chain or a half ends. A link between two
# groups diverges high in the clock tree, and the early and late derates on
# the two clock paths below that point take more of its hold than the
# launching flop's clock-to-output gives: on run b0's tree a third of those
# links needed a hold cell, against one in a hundred within a group. With
# the slabs cut from the flops' own x order (SCAN_ORDER=slabs, release 1.1)
# the chains held 681 links between groups, with this order 148 (run x2).
set scan_order groups
if {[info exists ::env(SCAN_ORDER)]} { set scan_order $::env(SCAN_ORDER) }
if {$scan_order eq "groups"} {
    set by_group [dict create]
    foreach entry $core_flops { dict lappend by_group [clock_group [lindex $entry 0]] $entry }
    set centres {}
    dict for {group members} $by_group {
        set x 0.0
        foreach entry $members { set x [expr {$x + [lindex $entry 1]}] }
        lappend centres [list $group [expr {$x / [llength $members]}]]
    }
    set sorted {}
    foreach item [lsort -real -index 1 $centres] {
        set sorted [concat $sorted [lsort -real -index 1 [dict get $by_group [lindex $item 0]]]]
    }
    puts "scan stitch: [dict size $by_group] clock groups in west-to-east order"
} elseif {$scan_order eq "slabs"} {
    set sorted [lsort -real -index 1 $core_flops]
} else {
    error "scan stitch: SCAN_ORDER is groups or slabs, not $scan_order"
}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set slab [lrange $sorted $start [expr {$start + $quota($chain) - 1}]]
    incr start $quota($chain)
    set half [expr {[llength $slab] / 2}]
    set north [half_order [lrange $slab 0 [expr {$half - 1}]] $stitch_band_dbu north]
    set south [half_order [lrange $slab $half end] $stitch_band_dbu south]
    set order($chain) {}
    foreach entry [concat $north $south] { lappend order($chain) [lindex $entry 0] }
}
# Register-port flops from south to north
set rp_order {}
foreach entry [lsort -real -index 2 [lsort -real -index 1 $rp_flops]] { lappend rp_order [lindex $entry 0] }

# ============================================================================
# Wiring
# ============================================================================
# Output net of a pin, made when the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties scan_out low. The port leaves its net, and the buffer and tie
# cell that drove it go once they drive nothing.
proc release_port {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
        }
        if {$loads || [llength $drivers] != 1} break
        set inst [[lindex $drivers 0] getInst]
        set next "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set clock_net [[$block findBTerm clk] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The lockup latch is open while clk is low, so the register-port flops
    # see the last clk flop's data half a cycle late and hold is met across
    # the two clock trees.
    if {$chain == $last && [llength $rp_order]} {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_latch]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $clock_net
        $latch setLocation {*}[[lindex $rp_order 0] getLocation]
        $latch setPlacementStatus PLACED
        set previous [output_net $latch Q]
        foreach inst $rp_order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
        }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    release_port $port
    $port connect $previous
    puts "scan stitch: chain $chain has [expr {[llength $order($chain)] + ($chain == $last ? [llength $rp_order] : 0)}] flops"
}
global_connect
