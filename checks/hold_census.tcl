# ----------------------------------------------------------------------------
# hold_census.tcl  Hold-repair cells of a layout by class of endpoint and pass
# ----------------------------------------------------------------------------
# Every cell that hold repair inserted (instances named hold<N>) is put in
# one class, from its netlist alone (no timing is read):
#   sram_pin      it feeds an SRAM input pin
#   output_port   it feeds an output port
#   scan_link     it feeds the scan input (SI) of a flop
#   input_port    it feeds a register data pin on a path from an input port
#   one_branch    flop to flop, every launching flop on the capturing flop's
#                 clock branch (the same clock gate, or both ungated)
#   across        flop to flop, some launching flop on another branch
#   sram_read     it feeds a register data pin from an SRAM output
# Where the sinks are reached through logic, they are searched forwards
# and the sources backwards through combinational cells (at most
# $search_limit cells each way). sram_pin and scan_link are split by where
# the path starts. A cell that cannot be put in a class (no sink, no
# source, or a search that ends at its limit) fails the script.
#
# CENSUS_DB     the layout to classify (.odb, or .def with the kit's LEFs)
# CENSUS_STAGES optional "name=file.odb ..." in flow order: each cell is
#               counted in the first stage whose database holds it
# CENSUS_OUT    optional file for one line per cell
#
# Exit 0 with the tables, 1 on any cell left unclassified or a missing file.

source flow/settings.tcl

proc fail {message} {
    puts "FAIL hold_census: $message"
    exit 1
}

set layout build/groute/$design.odb
if {[info exists ::env(CENSUS_DB)]} { set layout $::env(CENSUS_DB) }
if {![file exists $layout]} { fail "$layout does not exist" }
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# ============================================================================
# Cell kinds
# ============================================================================
set search_limit 4000
proc is_hold {inst}   { return [regexp {^hold[0-9]+$} [$inst getName]] }
proc is_buffer {inst} { return [regexp {^(BUF|HB)} [[$inst getMaster] getName]] }
proc is_macro {inst}  { return [[$inst getMaster] isBlock] }
proc is_state {inst}  { return [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]] }
proc signal {iterm}   { return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}] }

proc inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[signal $iterm] && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend found $iterm }
    }
    return $found
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[signal $iterm] && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend found $iterm }
    }
    return $found
}

# ============================================================================
# Clock branches
# ============================================================================
# The clock gate (or "ungated:PORT") that a register's clock pin comes
# from, through the buffers of the tree
array set branch_of_net {}
proc clock_branch {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
    set net [$pin getNet]
    set start [$net getName]
    if {[info exists ::branch_of_net($start)]} { return $::branch_of_net($start) }
    set result ""
    for {set level 0} {$level < 64} {incr level} {
        if {[llength [$net getBTerms]]} { set result "ungated:[[lindex [$net getBTerms] 0] getName]"; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} { set result [$source getName]; break }
        if {![is_buffer $source]} break
        set net [[lindex [inputs $source] 0] getNet]
    }
    set ::branch_of_net($start) $result
    return $result
}

# ============================================================================
# Searches
# ============================================================================
# Sinks: {kind object} with kind sram (macro pin), port (output port),
# si (scan input), data (another register or gate input)
proc sinks_of {hold} {
    set found {}
    set seen [dict create]
    set queue [list [output_net $hold]]
    set visited 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[is_macro $inst]} {
                lappend found [list sram $iterm]
            } elseif {[is_state $inst]} {
                lappend found [list [expr {[[$iterm getMTerm] getName] eq "SI" ? "si" : "data"}] $iterm]
            } else {
                if {[incr visited] > $::search_limit} { return LIMIT }
                lappend queue [output_net $inst]
            }
        }
    }
    return $found
}

# Sources: {kind object} with kind port (input port), flop (a register or
# latch output), sram (macro output), tie (a constant cell)
proc sources_of {hold} {
    set found {}
    set seen [dict create]
    set queue [list [[lindex [inputs $hold] 0] getNet]]
    set visited 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend found [list port [$bterm getName]] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[is_macro $inst]} {
            lappend found [list sram $inst]
        } elseif {[is_state $inst]} {
            lappend found [list flop $inst]
        } elseif {[string match TIE* [[$inst getMaster] getName]]} {
            lappend found [list tie $inst]
        } else {
            if {[incr visited] > $::search_limit} { return LIMIT }
            foreach iterm [inputs $inst] { lappend queue [$iterm getNet] }
        }
    }
    return $found
}

proc kinds {items} {
    set result {}
    foreach item $items { if {[lindex $item 0] ni $result} { lappend result [lindex $item 0] } }
    return $result
}

# The class of a hold cell and the start of its path
proc classify {hold} {
    set sinks [sources_or_sinks sinks_of $hold]
    set sources [sources_or_sinks sources_of $hold]
    if {$sinks eq "LIMIT" || $sources eq "LIMIT"} { return [list unclassified "search limit"] }
    if {![llength $sinks]} { return [list unclassified "no sink"] }
    if {![llength $sources]} { return [list unclassified "no source"] }
    set sink_kinds [kinds $sinks]
    set source_kinds [kinds $sources]
    set start [expr {"port" in $source_kinds ? "from port" : ("sram" in $source_kinds ? "from SRAM" :
                     ("flop" in $source_kinds ? "from register" : "from constant"))}]
    if {"sram" in $sink_kinds} { return [list sram_pin $start] }
    if {"port" in $sink_kinds} { return [list output_port $start] }
    if {"si" in $sink_kinds} {
        return [list scan_link [branch_relation $sinks $sources]]
    }
    if {"port" in $source_kinds} { return [list input_port ""] }
    if {"sram" in $source_kinds} { return [list sram_read ""] }
    if {"flop" ni $source_kinds} { return [list unclassified "constant source"] }
    set relation [branch_relation $sinks $sources]
    return [list [expr {$relation eq "one branch" ? "one_branch" : "across"}] ""]
}

proc sources_or_sinks {command hold} { return [$command $hold] }

# "one branch" when every launching register shares the clock branch of
# every capturing one, else "across branches"
proc branch_relation {sinks sources} {
    set branches {}
    foreach item [concat $sinks $sources] {
        lassign $item kind object
        if {$kind in {si data}} { set object [$object getInst] } elseif {$kind ne "flop"} continue
        set branch [clock_branch $object]
        if {$branch ni $branches} { lappend branches $branch }
    }
    return [expr {[llength $branches] == 1 ? "one branch" : "across branches"}]
}

# ============================================================================
# Stages
# ============================================================================
set holds {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} { lappend holds $inst }
}
set stage_names {}
array set stage_of {}
if {[info exists ::env(CENSUS_STAGES)]} {
    foreach item $::env(CENSUS_STAGES) {
        if {![regexp {^([^=]+)=(.+)$} $item -> name file]} { fail "stage '$item' is not name=file" }
        if {![file exists $file]} { fail "stage $name: $file does not exist" }
        lappend stage_names $name
        set other [odb::dbDatabase_create]
        odb::read_db $other $file
        foreach inst [[[$other getChip] getBlock] getInsts] {
            set inst_name [$inst getName]
            if {[regexp {^hold[0-9]+$} $inst_name] && ![info exists stage_of($inst_name)]} {
                set stage_of($inst_name) $name
            }
        }
        odb::dbDatabase_destroy $other
    }
}
lappend stage_names later

# ============================================================================
# Census
# ============================================================================
set classes {sram_pin input_port output_port scan_link one_branch across sram_read unclassified}
set counts [dict create]
set details [dict create]
set masters [dict create]
set area 0.0
set lines {}
set unclassified {}
foreach inst $holds {
    lassign [classify $inst] class detail
    set name [$inst getName]
    set stage [expr {[info exists stage_of($name)] ? $stage_of($name) : "later"}]
    dict incr counts "$class $stage"
    dict incr counts "$class total"
    dict incr counts "all $stage"
    dict incr counts "all total"
    if {$detail ne ""} { dict incr details "$class: $detail" }
    set master [$inst getMaster]
    dict incr masters [$master getName]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    lappend lines "$name [$master getName] $stage $class \"$detail\""
    if {$class eq "unclassified"} { lappend unclassified "$name ($detail)" }
}

set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr cells
}

puts "hold_census: $layout"
puts [format "hold_census: %d hold cells, %.1f um2, of %d instances without taps and fill (%.1f%%)" \
    [llength $holds] $area $cells [expr {$cells ? 100.0 * [llength $holds] / $cells : 0}]]
set header [format "  %-14s" class]
foreach stage [concat $stage_names total] { append header [format " %9s" $stage] }
puts $header
foreach class [concat $classes all] {
    set row [format "  %-14s" $class]
    foreach stage [concat $stage_names total] {
        append row [format " %9d" [expr {[dict exists $counts "$class $stage"] ? [dict get $counts "$class $stage"] : 0}]]
    }
    puts $row
}
puts "  by start or branch:"
foreach key [lsort [dict keys $details]] { puts [format "    %-36s %6d" $key [dict get $details $key]] }
puts "  by cell:"
foreach key [lsort [dict keys $masters]] { puts [format "    %-36s %6d" $key [dict get $masters $key]] }

if {[info exists ::env(CENSUS_OUT)]} {
    set handle [open $::env(CENSUS_OUT) w]
    puts $handle "# hold_census.tcl of $layout: instance cell stage class detail"
    puts $handle [join $lines \n]
    close $handle
}
if {[llength $unclassified]} {
    fail "[llength $unclassified] hold cells left unclassified: [lrange $unclassified 0 9]"
}
if {![llength $holds]} { puts "hold_census: no hold cells in $layout" }
puts "PASS hold_census: [llength $holds] hold cells classified"
