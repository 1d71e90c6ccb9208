# ----------------------------------------------------------------------------
# instance_count_small.def  Three placed cells, far below the planned size
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dawn_grf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - inverter INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
