# ----------------------------------------------------------------------------
# liberty_view.tcl  Timing model of the block at one corner
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/eco_kit.tcl

set out_dir build/views
set corner $::env(VIEW_CORNER)
set grade  $::env(VIEW_GRADE)
file mkdir $out_dir/work

read_db build/eco/$design.odb
foreach lib [concat $cell_libs($corner) $macro_libs] { read_liberty $lib }
read_spef $out_dir/${design}_$corner.spef

# One corner per session, or every view gets the slow clock-to-output. The
# driving cell is left out because write_timing_model adds the clock port's
# driver into every arc.
set channel [open constraints/${grade}_func.sdc]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc $out_dir/work/${grade}_func_$corner.sdc
set channel [open $model_sdc w]
foreach line $lines {
    if {![string match set_driving_cell* [string trim $line]]} { puts $channel $line }
}
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name ${grade}_$corner $out_dir/${grade}_$corner.lib
