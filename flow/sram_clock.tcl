# ----------------------------------------------------------------------------
# sram_clock.tcl  Setup allowance at the SRAM clock pins
# ----------------------------------------------------------------------------

# The global-route estimate gives every wire the kit's layer capacitance.
# The SRAM column clock trunks run their M5 over the channels, apart from
# the signal wires, and extract at about 0.10 fF/um against the kit's 0.172,
# and the tree nets above them carry the clock-tree rule's double spacing,
# which the estimate does not see. The estimate therefore clocks the SRAMs
# late against the registers that feed them and reads their input setup too
# well. OpenROAD has no layer capacitance per class of net, so setup checks
# at the SRAM clock pins take an allowance on top of the clock uncertainty,
# in the flow only. A pin uncertainty replaces the clock's, which is
# therefore read back from the SDC.
proc apply_sram_clock_allowance {mode} {
    if {$::sram_clock_allowance == 0} return
    set sdc constraints/${::flow_constraints}_$mode.sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_clock_uncertainty\s+-setup\s+(\S+)\s+\[all_clocks\]} $text -> uncertainty]} {
        error "apply_sram_clock_allowance: no setup uncertainty of all clocks in $sdc"
    }

    set pins {}
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        lappend pins [get_pins [get_full_name $macro]/clk]
    }
    if {![llength $pins]} { error "apply_sram_clock_allowance: no SRAM clock pin" }
    set total [expr {$uncertainty + $::sram_clock_allowance}]
    set_clock_uncertainty -setup $total $pins
    puts "apply_sram_clock_allowance: setup uncertainty $total ps at [llength $pins] SRAM clock pins"
}
