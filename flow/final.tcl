# ----------------------------------------------------------------------------
# final.tcl  Fill, supply connection and final database
# ----------------------------------------------------------------------------

source flow/load.tcl

set out_dir build/final
file mkdir $out_dir
set start [clock seconds]

read_db build/droute/$design.odb

# ============================================================================
# Fill
# ============================================================================
# Signals route from M2 up, so the decap cells' M1 shapes meet no wire. Each
# implant needs fill of its own flavour beside it.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================
write_db  $out_dir/$design.odb
write_def $out_dir/$design.def

# ============================================================================
# Parasitics
# ============================================================================
# Extraction drops the router's patches from the database in memory, so it
# follows the writes. The ECO stage times the swaps on this extraction,
# which they do not change.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx/rcx_patterns.rules
write_spef $out_dir/$design.spef
puts "final: [expr {[clock seconds] - $start}] s"
