# ----------------------------------------------------------------------------
# floorplan_check_top_layer.tcl  Flow settings routing signals up to M8
# ----------------------------------------------------------------------------

set signal_max_layer M8
