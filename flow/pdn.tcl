# ----------------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to the M9 mesh
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 straps, which also cross the macros' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# M7 straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.000

# M8 and M9 mesh, carrying the block's supply pins on M9
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 16.00 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 16.00 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default V6 and V8 arrays break the deck's cut spacing, so both
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macro grid
# ============================================================================
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x64 fakeram7_64x28} -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Supply checks
# ============================================================================
global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
}
if {$floating} { error "pdn: $floating supply pins are not connected" }
# Cells are not legal yet, so only the grid itself is traced here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
