# ----------------------------------------------------------------------------
# instance_count.tcl  Placed instances against the planned size
# ----------------------------------------------------------------------------

source flow/settings.tcl

set layout build/final/$design.odb
if {[info exists ::env(CHECK_DB)]} { set layout $::env(CHECK_DB) }
if {![file exists $layout]} {
    puts "FAIL instance_count: $layout does not exist"
    exit 1
}
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}

# Taps, buffers and the clock tree count, fill and decap do not
set planned 48000
set cells 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {[$master isBlock]} {
        incr macros
    } else {
        incr cells
    }
}
set ratio [expr {double($cells) / $planned}]
set figure [format "%d cells and %d macros, %.2f of the planned %d" $cells $macros $ratio $planned]
if {$ratio < 0.5 || $ratio > 1.5} {
    puts "FAIL instance_count: $figure, outside 0.5 to 1.5"
    exit 1
}
puts "PASS instance_count: $figure"
