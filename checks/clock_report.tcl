# ----------------------------------------------------------------------------
# clock_report.tcl  Clock skew and insertion delay of the routed block
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/scenes.tcl

set layout build/final/$design.odb
if {[info exists ::env(CHECK_DB)]} { set layout $::env(CHECK_DB) }
if {![file exists $layout]} {
    puts "FAIL clock_report: $layout does not exist"
    exit 1
}
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# A database from the ECO stage holds RVT cells, whose timing views the kit
# copy for the ECO provides
foreach lib [[ord::get_db] getLibs] {
    if {[string match *_R_* [$lib getName]]} {
        source flow/eco_kit.tcl
        break
    }
}

# ============================================================================
# Routing and parasitics
# ============================================================================
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} {
    puts "FAIL clock_report: $layout has no routed signal net"
    exit 1
}
set corners {SS FF}
read_scenes func $corners
set_estimates
# Extraction alone leaves the timer on its estimates, so the parasitics go
# through a SPEF file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx/rcx_patterns.rules
file mkdir build/checks
write_spef build/checks/clock_report.spef
foreach corner $corners { read_spef -corner $corner build/checks/clock_report.spef }
set ::clock_tree_built 1
read_mode_sdc func
sta::worst_slack_cmd max

# ============================================================================
# Latencies
# ============================================================================
# Latest rise of the clock at a pin in one scene, the clock edge being at 0
proc latency {pin clock scene} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $scene \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
        }
    }
    $paths finish
    return $latest
}

set failed 0
puts [format "%-8s %-6s %9s %8s %8s %8s %8s %10s %10s" clock corner registers "min ps" "mean ps" "max ps" "skew ps" "macro min" "macro max"]
foreach clock {clk rp_clk} {
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} { incr buffers }
    }
    foreach scene $corners {
        set flops {}
        set macros {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set value [latency $pin $clock $scene]
            if {$value eq ""} continue
            if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
                lappend macros $value
            } else {
                lappend flops $value
            }
        }
        if {![llength $flops] || [tcl::mathfunc::max {*}$flops] <= 0.0 || !$buffers} {
            puts "FAIL clock_report: $clock at $scene has no built tree to its registers"
            set failed 1
            continue
        }
        set low  [tcl::mathfunc::min {*}$flops]
        set high [tcl::mathfunc::max {*}$flops]
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set macro_low  [expr {[llength $macros] ? [format %.1f [tcl::mathfunc::min {*}$macros]] : "-"}]
        set macro_high [expr {[llength $macros] ? [format %.1f [tcl::mathfunc::max {*}$macros]] : "-"}]
        puts [format "%-8s %-6s %9d %8.1f %8.1f %8.1f %8.1f %10s %10s" $clock $scene [llength $flops] \
            $low $mean $high [expr {$high - $low}] $macro_low $macro_high]
    }
}
foreach scene $corners {
    report_clock_skew -setup -scenes $scene
}

if {$failed} { exit 1 }
puts "PASS clock_report: both clocks measured at [join $corners { and }] on $layout"
