# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scenes.tcl

set out_dir build/eco
file mkdir $out_dir
set start [clock seconds]

read_db build/final/$design.odb
read_scenes func {SS FF}
set ::clock_tree_built 1
read_mode_sdc func
release_scan_enable
set_estimates
set_dont_use $dont_use

set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================
# Sign-off's own extraction is taken when it is newer than the final
# database, else the hand-off views' extraction of that database
set final_time [file mtime build/final/$design.odb]
foreach corner {SS FF} {
    set spef build/views/${design}_$corner.spef
    set signoff_spef build/signoff/$design/parasitics/$corner.spef
    if {[file exists $signoff_spef] && [file mtime $signoff_spef] > $final_time} { set spef $signoff_spef }
    puts "eco: $corner parasitics from $spef"
    read_spef -corner $corner $spef
}
report_scenes "eco: before repair"

# ============================================================================
# Repair
# ============================================================================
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

remove_fillers
set before_pins [net_pins]
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

set hold_margin 10
global_route -start_incremental
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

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

# Every net whose pins changed or moved is routed again
set rerouted 0
dict for {name members} [net_pins] {
    if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $members} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before_masters]}] cells added, $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ============================================================================
# Detailed route and fill
# ============================================================================
set_thread_count 8
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
set channel [open $out_dir/drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco: $violations violations in $out_dir/drc.rpt"

set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================
if {$violations} {
    write_db $out_dir/${design}_failed.odb
    error "eco: $violations routing violations"
}
write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

# Extraction drops the router's patches, so it follows the writes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx/rcx_patterns.rules
report_scenes "eco: after repair, extracted"
puts "eco: [expr {[clock seconds] - $start}] s"
