# ----------------------------------------------------------------------------
# views.tcl  Hand-off netlists, abstract and parasitics
# ----------------------------------------------------------------------------

source flow/load.tcl
source flow/eco_kit.tcl

set out_dir build/views
file mkdir $out_dir

read_db build/eco/$design.odb
foreach lib [concat $cell_libs(SS) $macro_libs] { read_liberty $lib }

# ============================================================================
# Netlists
# ============================================================================
set fill_cells {}
set tap_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} { lappend fill_cells [$master getName] }
        if {[$master getType] eq "CORE_WELLTAP"} { lappend tap_cells [$master getName] }
    }
}
write_verilog -remove_cells [concat $fill_cells $tap_cells] $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/${design}_power.v

# ============================================================================
# Layout picture
# ============================================================================
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/$design.png

# ============================================================================
# Abstract
# ============================================================================
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# ============================================================================
# Parasitics
# ============================================================================
# The kit has one set of extraction rules, so each corner's SPEF holds the
# same parasitics. Extraction comes last because it drops the router's patches
# from the database, which is not written again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $out_dir/${design}_$corner.spef
    if {![file exists $out_dir/${design}_$corner.spef]} { error "views: no parasitics extracted" }
}
