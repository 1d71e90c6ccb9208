# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap flip-flops for scan flops
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Clock domains
# ============================================================================
set domain [dict create]
foreach clock {clk rp_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [get_full_name $cell] $clock
    }
}

# ============================================================================
# Synchronizer first stages
# ============================================================================
# A first stage runs on the free clock and takes its data from registers of
# the other domain alone. Held data captured under a clock gate has the same
# fan-in but is qualified by the gate, so it is scanned. First stages are
# searched among the rp_clk registers and the clk registers that rp_clk
# registers reach, and stay plain flops.
set rp_outputs {}
foreach cell [all_registers -clock rp_clk -cells] {
    lappend rp_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set candidates [all_registers -clock rp_clk -cells]
foreach pin [get_fanout -from $rp_outputs -endpoints_only -flat] {
    lappend candidates [$pin instance]
}

set first_stages {}
foreach cell [lsort -unique $candidates] {
    set name [get_full_name $cell]
    if {![dict exists $domain $name]} continue
    set inst [sta::sta_to_db_inst $cell]
    set data [$inst findITerm D]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$data eq "NULL" || $clock_net eq "NULL"} continue
    set gated 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    if {$gated} continue

    set sources [get_fanin -to [get_pins -of_objects $cell -filter "name == D"] -startpoints_only -flat]
    set foreign [llength $sources]
    foreach source $sources {
        set source_name [get_full_name [$source instance]]
        if {![dict exists $domain $source_name] ||
            [dict get $domain $source_name] eq [dict get $domain $name]} {
            set foreign 0
            break
        }
    }
    if {$foreign} { lappend first_stages [$inst getName] }
}
puts "scan swap: synchronizer first stages kept: [join [lsort $first_stages] {, }]"

# ============================================================================
# Swap
# ============================================================================
# SDFH has only QN, like the DFFHQN it replaces, so D, CLK and QN keep their
# nets and SI and SE are added. The reset synchronizers are DFFASRHQN and are
# never swapped.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
    set name [$inst getName]
    if {$name in $first_stages} continue

    set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
    incr swapped
}
puts "scan swap: $swapped flops swapped to SDFH"
