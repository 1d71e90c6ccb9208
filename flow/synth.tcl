# ----------------------------------------------------------------------------
# synth.tcl  Flat synthesis to ASAP7 LVT cells
# ----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl
package require json

set out_dir build/synth
file mkdir $out_dir

# ============================================================================
# Sources
# ============================================================================
set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} { set design_json $::env(DESIGN_JSON) }
set channel [open $design_json]
set description [json::json2dict [read $channel]]
close $channel

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
if {[dict exists $description inc] && [dict get $description inc] ne "null"} {
    foreach dir [dict get $description inc] { lappend slang_args -I $dir }
}

# Cells that the RTL instantiates (clock gates, reset synchronizers) and the
# SRAM macros stay black boxes with their Liberty pins.
set map_libs {}
foreach lib $cell_libs(SS) {
    if {[string match *_LVT_* $lib]} { lappend map_libs $lib }
}
foreach lib [concat $map_libs $macro_libs] {
    read_liberty -lib $lib
}

read_slang {*}$slang_args {*}[dict get $description files]

# No flop of the kit has an initial value
setattr -unset init
hierarchy -check -top $design

# ============================================================================
# Generic synthesis
# ============================================================================
synth -top $design -flatten -noabc
opt -purge

# Register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

# ============================================================================
# Mapping
# ============================================================================
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }
set liberty_args {}
foreach lib $map_libs { lappend liberty_args -liberty $lib }

dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints

# ABC maps for delay at the functional period. No adder map is applied, so
# adders are built from gates rather than the kit's slow FAx1 and HAxp5.
abc -D $synth_period_ps -constr $out_dir/abc.constr {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Ports fed by an assignment get a buffer of their own
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# ============================================================================
# Results
# ============================================================================
foreach lib $macro_libs { lappend liberty_args -liberty $lib }
tee -o $out_dir/cells.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
