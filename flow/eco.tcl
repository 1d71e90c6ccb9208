# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scenes.tcl

set out_dir build/eco
file mkdir $out_dir
set start [clock seconds]

# The functional pass repairs setup and hold from the final database. The
# shift pass follows it for hold alone, because only the shift mode times the
# register-port crossings in phase, and one session holds one mode.
set mode func
if {[info exists ::env(ECO_MODE)]} { set mode $::env(ECO_MODE) }
if {$mode eq "func"} {
    set in_db  build/final/$design.odb
    set result ${design}_func
} else {
    set in_db  $out_dir/${design}_func.odb
    set result $design
}

read_db $in_db
read_scenes $mode {SS FF}
set ::clock_tree_built 1
read_mode_sdc $mode
if {$mode eq "func"} { release_scan_enable }
set_estimates
set_dont_use $dont_use

set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================
# The functional pass extracts the final database with the kit's rules, the
# shift pass reads the extraction that the functional pass wrote after its
# routing. Extraction leaves the timer on its estimates, so the parasitics go
# through a SPEF file. The rules have one corner, so both scenes read it.
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/rcx/rcx_patterns.rules
    set spef $out_dir/${design}_final.spef
    write_spef $spef
} else {
    set spef $out_dir/${design}_func.spef
}
foreach corner {SS FF} {
    puts "eco: $corner parasitics from $spef"
    read_spef -corner $corner $spef
}
report_scenes "eco: $mode mode before repair"

# ============================================================================
# Repair
# ============================================================================
# The parasitics are extracted here, so the margin covers only the gap to
# sign-off's timing: on run t1 this pass read -2.8 ps of hold at FF where
# sign-off read -5.3 ps, and -3.6 ps at SS as sign-off did.
set hold_margin 8
set setup_failing [expr {$mode eq "func" && [sta::worst_slack_cmd max] < 0.0}]
set hold_failing  [expr {[sta::worst_slack_cmd min] < 0.0}]
# Slew and capacitance limits are the same in both modes, so the functional
# pass repairs them
set slew_failing 0
if {$mode eq "func"} {
    set slew_failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
    puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
if {!$setup_failing && !$hold_failing && !$slew_failing} {
    puts "eco: $mode mode meets setup, hold, slew and capacitance, nothing to repair"
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

set violations 0
if {$setup_failing || $hold_failing || $slew_failing} {
    remove_fillers
    set before_pins [net_pins]
    set before_masters [dict create]
    foreach inst [$block getInsts] {
        dict set before_masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    if {$slew_failing} { repair_design -slew_margin 10 -cap_margin 5 }
    if {$setup_failing} { repair_timing -setup -verbose }
    if {$hold_failing} { repair_timing -hold -hold_margin $hold_margin -verbose }

    # Cells that kept their name, master and place stay where they are, so
    # detailed placement moves only the new and resized ones.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![dict exists $before_masters $name]} continue
        if {[dict get $before_masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    # Every net whose pins changed or moved is routed again. The resizer has
    # already dropped the wires of the nets it split.
    set changed 0
    dict for {name members} [net_pins] {
        if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $members} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
    puts "eco: [expr {[llength [$block getInsts]] - [dict size $before_masters]}] cells added, $changed nets to route"
    global_route -end_incremental -congestion_report_file $out_dir/congestion_$mode.rpt

    # ========================================================================
    # Detailed route and fill
    # ========================================================================
    set_thread_count 8
    detailed_route -output_drc $out_dir/drc_$mode.rpt -verbose 1
    set channel [open $out_dir/drc_$mode.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr violations }
    }
    puts "eco: $violations violations and unrouted nets after $out_dir/drc_$mode.rpt"

    set fill_cells {}
    foreach flavour {L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}

# ============================================================================
# Results
# ============================================================================
if {$violations} {
    write_db $out_dir/${result}_failed.odb
    error "eco: $violations routing violations or unrouted nets"
}
write_db  $out_dir/$result.odb
write_def $out_dir/$result.def

# Extraction drops the router's patches, so it follows the writes. It
# leaves the timer on its estimates, so the parasitics go through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx/rcx_patterns.rules
write_spef $out_dir/$result.spef
foreach corner {SS FF} { read_spef -corner $corner $out_dir/$result.spef }
report_scenes "eco: $mode mode after repair, extracted"
puts "eco: $mode pass [expr {[clock seconds] - $start}] s"
