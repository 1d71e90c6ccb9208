# ----------------------------------------------------------------------------
# vt_share.tcl  SLVT share of the standard cells
# ----------------------------------------------------------------------------

source flow/settings.tcl

set layout build/final/$design.odb
if {[info exists ::env(CHECK_DB)]} { set layout $::env(CHECK_DB) }
if {![file exists $layout]} {
    puts "FAIL vt_share: $layout does not exist"
    exit 1
}
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}

# Fill, decap and taps carry no logic and are left out of both counts
set limit_pct 25.0
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
if {!$cells} {
    puts "FAIL vt_share: no standard cells in $layout"
    exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set figure [format "%d SLVT of %d cells, %.1f%%" $slvt $cells $share]
if {$share > $limit_pct} {
    puts "FAIL vt_share: $figure, above $limit_pct%"
    exit 1
}
puts "PASS vt_share: $figure"
