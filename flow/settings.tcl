# ----------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Design and kit
# ============================================================================
set design        dawn_grf

# Every stage closes against the 1 GHz grade, which is at least as tight as
# the 900 MHz grade on every bar
set flow_constraints ${design}_1g
# FLOW_GRADE names another grade's constraints, for a reading at that grade
# (flow/correlate.tcl on the routed database at 900 MHz)
if {[info exists ::env(FLOW_GRADE)]} { set flow_constraints $::env(FLOW_GRADE) }
set kit_dir       build/kit
set thread_count  8
if {[info exists ::env(THREADS)]} { set thread_count $::env(THREADS) }

set tech_lef      $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs     [list $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs    [list $kit_dir/lef/fakeram_256x64.lef \
                        $kit_dir/lef/fakeram7_64x28.lef]
set macro_libs    [list $kit_dir/lib/fakeram_256x64.lib \
                        $kit_dir/lib/fakeram7_64x28.lib]

# LVT first, since the first library read sets the units (ps, fF)
foreach corner {SS TT FF} {
    set cell_libs($corner) {}
    foreach flavour {LVT SLVT} {
        foreach group [list AO_${flavour}_${corner}_nldm_211120 INVBUF_${flavour}_${corner}_nldm_220122 \
                            OA_${flavour}_${corner}_nldm_211120 SIMPLE_${flavour}_${corner}_nldm_211120 \
                            SEQ_${flavour}_${corner}_nldm_220123] {
            lappend cell_libs($corner) $kit_dir/lib/asap7sc7p5t_$group.lib
        }
    }
}

# The kit keeps the x1p and xp cells out to ease congestion, and the x4 flops
# have no scan twin
set site          asap7sc7p5t
set dont_use      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set slvt_cells    *_ASAP7_75t_SL

# ============================================================================
# Synthesis
# ============================================================================
set synth_period_ps    1000
set synth_dont_use     [concat $dont_use {SDF* ICG* DHL* DLL* DFFASRHQN*}]
set tie_high           {TIEHIx1_ASAP7_75t_L H}
set tie_low            {TIELOx1_ASAP7_75t_L L}
set abc_driver         BUFx2_ASAP7_75t_L
set abc_load_ff        3.898 ;# four BUFx2 inputs, as the kit assumes

# ============================================================================
# Floorplan
# ============================================================================
set start_utilization  0.46
set east_north_ratio   1.4
set core_width_um      165.780
set core_height_um     232.200
set stripe_macro_um    42.0
set stripe_channel_um  8.0
set column_channel_um  9.0
set spine_min_um       24.0
set macro_halo_um      2.0
set row_min_um         2.0
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance_um    25
set tie_separation_um  5.0
set east_pin_layers    {M4 M6}
set north_pin_layers   {M5 M7}
set west_pin_layers    {M4 M6}
set south_pin_layers   {M5}

# ============================================================================
# Power grid
# ============================================================================
set supply_pin_layer   M9

# ============================================================================
# Placement
# ============================================================================
set place_density      0.60
set scan_chains        8
set scan_balance       0.05
set lockup_latch       DLLx1_ASAP7_75t_L

# ============================================================================
# Routing
# ============================================================================
set signal_min_layer   M2
set signal_max_layer   M7
set clock_min_layer    M4
set clock_max_layer    M7
set routing_adjustment 0.25

# Setup allowance at the SRAM clock pins for the global-route estimate, ps
# (flow/sram_clock.tcl). On release 1.1 the estimate clocked the SRAMs
# 7.3 ps late against their launching registers, on average over the 1,328
# SRAM inputs, compared with the extraction of the routed block.
set sram_clock_allowance 7.0

# Experiments override any of the above from a file of their own
if {[info exists ::env(FLOW_SETTINGS)]} { source $::env(FLOW_SETTINGS) }
