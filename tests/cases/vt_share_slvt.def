# ----------------------------------------------------------------------------
# vt_share_slvt.def  Four cells, half of them SLVT
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dawn_grf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - inverter INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
