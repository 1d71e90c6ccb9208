# ----------------------------------------------------------------------------
# eco_wires_before.def  Three routed nets, the reference of def_wire_diff.sh
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dawn_grf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M3 ( 3000 1000 ) ( * 4000 )
      NEW M2 ( 3000 1000 ) VIA23
      NEW M2 ( 1000 1000 ) RECT ( -23 -9 0 9 ) ;
    - b ( u2 Y ) ( u3 A ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M3 ( 5000 5000 ) ( * 6000 )
      NEW M2 TAPER ( 5000 5000 ) VIA23 ;
    - c ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M4 ( 7000 7000 ) ( 9000 * ) ( * 9000 ) ;
END NETS
END DESIGN
