# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chain lengths and inversions from a netlist
# ----------------------------------------------------------------------------

lassign $argv netlist include chains

# ============================================================================
# Netlist
# ============================================================================
set channel [open $netlist]
set text [read $channel]
close $channel

# Every cell instance is "MASTER NAME (.PIN(NET), ...);" and an escaped name
# ends at the next blank.
set outputs [dict create]
set sinks [dict create]
set cells [dict create]
set instance {([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(((?:\s*\.[A-Za-z0-9_]+\([^()]*\)\s*,?)*)\s*\);}
foreach {- master name pins} [regexp -all -inline $instance $text] {
    if {$master in {module input output wire assign}} continue
    dict set cells $name $master
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)} $pins] {
        if {$net eq ""} continue
        if {$pin in {Y QN Q GCLK}} {
            dict set outputs $name/$pin $net
        } else {
            dict lappend sinks $net [list $name $pin]
        }
    }
}
foreach {- target source} [regexp -all -inline {assign\s+(\S+)\s*=\s*(\S+)\s*;} $text] {
    dict lappend sinks $source [list assign $target]
}

# ============================================================================
# Chains
# ============================================================================
# From a net, the chain runs into one scan input, possibly through buffers,
# inverters and the lockup latch. Functional fanout ends at other pins.
proc step {net} {
    global sinks cells
    if {![dict exists $sinks $net]} { return {} }
    set found {}
    foreach sink [dict get $sinks $net] {
        lassign $sink name pin
        if {$name eq "assign"} {
            lappend found [list $pin 0 0 $pin]
            continue
        }
        set master [dict get $cells $name]
        switch -glob -- "$master/$pin" {
            SDFH*/SI { lappend found [list [output_of $name QN] 1 1 $name] }
            BUF*/A   -
            HB*/A    { lappend found [list [output_of $name Y] 0 0 $name] }
            INV*/A   { lappend found [list [output_of $name Y] 1 0 $name] }
            DLL*/D   -
            DHL*/D   { lappend found [list [output_of $name Q] 0 0 $name] }
        }
    }
    return $found
}

proc output_of {name pin} {
    global outputs
    if {[dict exists $outputs $name/$pin]} { return [dict get $outputs $name/$pin] }
    return ""
}

# Breadth-first search to the nearest scan input or the chain's output port
proc next_stage {net port} {
    set frontier [list [list $net 0 {}]]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry at inversions names
            foreach found [step $at] {
                lassign $found out inverts is_flop name
                set total [expr {$inversions + $inverts}]
                if {$is_flop} { return [list $out $total $name [concat $names $name]] }
                if {$out eq $port} { return [list $out $total "" [concat $names $name]] }
                if {$out ne ""} { lappend next [list $out $total [concat $names $name]] }
            }
        }
        set frontier $next
    }
    return {}
}

set lengths {}
set inverts {}
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set net "scan_in\[$chain\]"
    set flops 0
    set inversions 0
    set last ""
    while {$net ne $port} {
        set found [next_stage $net $port]
        if {![llength $found]} {
            puts "scan chain $chain: broken after [expr {$last eq "" ? "scan_in" : $last}] ($flops flops)"
            exit 1
        }
        lassign $found net stage_inversions flop
        incr inversions $stage_inversions
        if {$flop ne ""} {
            incr flops
            set last $flop
        }
        if {$flops > 100000} {
            puts "scan chain $chain: loops"
            exit 1
        }
    }
    lappend lengths $flops
    lappend inverts [expr {$inversions % 2}]
    lappend report [format "scan chain %d: %d flops, %s, last %s" $chain $flops \
        [expr {$inversions % 2 ? "inverting" : "not inverting"}] $last]
}
puts [join $report "\n"]

# Icarus takes no unpacked array parameters, so the figures are functions
set channel [open $include w]
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
foreach {function values type} [list chain_length $lengths int chain_inverts $inverts bit] {
    puts $channel "function automatic $type ${function}(input int chain);"
    puts $channel "  case (chain)"
    for {set chain 0} {$chain < $chains} {incr chain} {
        puts $channel "    $chain: $function = [lindex $values $chain];"
    }
    puts $channel "    default: $function = 0;"
    puts $channel "  endcase"
    puts $channel "endfunction"
}
close $channel
