# ----------------------------------------------------------------------------
# eco_kit.tcl  RVT views that the ECO stage may bring into the database
# ----------------------------------------------------------------------------
# Sourced after settings.tcl by the ECO stage and by every script that reads
# the ECO database. The RVT Liberty joins each corner's list; its layout view
# is read once into a database that lacks it.

set eco_kit_dir build/kit_eco
set eco_cell_lef $eco_kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach corner {SS TT FF} {
    foreach group [list AO_RVT_${corner}_nldm_211120 INVBUF_RVT_${corner}_nldm_220122 \
                        OA_RVT_${corner}_nldm_211120 SIMPLE_RVT_${corner}_nldm_211120 \
                        SEQ_RVT_${corner}_nldm_220123] {
        lappend cell_libs($corner) $eco_kit_dir/lib/asap7sc7p5t_$group.lib
    }
}

proc read_eco_layouts {} {
    if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
        read_lef $::eco_cell_lef
    }
}
