# ----------------------------------------------------------------------------
# clock_unrouted.def  Two flops on a clock net with no wires
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dawn_grf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -24 0 ) ( 24 48 ) + PLACED ( 10000 19952 ) S ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK ;
END NETS
END DESIGN
