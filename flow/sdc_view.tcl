# ----------------------------------------------------------------------------
# sdc_view.tcl  Resolved constraints of one mode for hand-off
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/eco_kit.tcl

set out_dir build/views
set mode   $::env(VIEW_MODE)
set grade  $::env(VIEW_GRADE)

read_db build/eco/$design.odb
foreach lib [concat $cell_libs(SS) $macro_libs] { read_liberty $lib }
read_spef $out_dir/${design}_SS.spef

# The port delays refer to the register nearest the mean clock arrival at
# the slow corner, and are written out with that reference pin.
set ::clock_tree_built 1
read_sdc constraints/${grade}_$mode.sdc
write_sdc -no_timestamp $out_dir/${grade}_$mode.sdc
