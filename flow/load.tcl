# ----------------------------------------------------------------------------
# load.tcl  Kit views, threads and parasitic estimates
# ----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

# ============================================================================
# Views
# ============================================================================
proc read_layouts {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

proc read_libraries {corner} {
    foreach lib [concat $::cell_libs($corner) $::macro_libs] { read_liberty $lib }
}

# ============================================================================
# Parasitic estimates
# ============================================================================
# The kit gives M8 and M9 no resistance, which stops grid analysis (PSM-0021).
# Use the extraction rules' values for both.
proc set_estimates {} {
    source $::kit_dir/openroad/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $::signal_min_layer-$::signal_max_layer \
                       -clock $::clock_min_layer-$::clock_max_layer
    set_global_routing_layer_adjustment $::signal_min_layer-$::signal_max_layer $::routing_adjustment
}
