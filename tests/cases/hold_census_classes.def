# ----------------------------------------------------------------------------
# hold_census_classes.def  One hold cell of each class
# Written by tests/cases/hold_census_cases.py
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN census ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 15 ;
- f1 DFFHQNx1_ASAP7_75t_L ;
- f2 SDFHx1_ASAP7_75t_L ;
- f3 DFFHQNx1_ASAP7_75t_L ;
- f4 DFFHQNx1_ASAP7_75t_L ;
- f5 DFFHQNx1_ASAP7_75t_L ;
- icg ICGx1_ASAP7_75t_L ;
- ram fakeram7_64x28 ;
- hold1 BUFx2_ASAP7_75t_L ;
- hold2 BUFx2_ASAP7_75t_L ;
- hold3 BUFx2_ASAP7_75t_L ;
- hold4 BUFx2_ASAP7_75t_L ;
- hold5 BUFx2_ASAP7_75t_L ;
- hold6 BUFx2_ASAP7_75t_L ;
- hold7 BUFx2_ASAP7_75t_L ;
- tree1 BUFx2_ASAP7_75t_L ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- in0 + NET in0 + DIRECTION INPUT + USE SIGNAL ;
- out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
- clk ( PIN clk ) ( tree1 A ) ;
- clk_leaf ( tree1 Y ) ( f1 CLK ) ( f2 CLK ) ( f4 CLK ) ( f5 CLK ) ( icg CLK ) ( ram clk ) ;
- gclk ( icg GCLK ) ( f3 CLK ) ;
- in0 ( PIN in0 ) ( hold1 A ) ;
- h1 ( hold1 Y ) ( f1 D ) ;
- q1 ( f1 QN ) ( hold2 A ) ( hold3 A ) ;
- h2 ( hold2 Y ) ( f2 SI ) ;
- h3 ( hold3 Y ) ( f3 D ) ;
- q2 ( f2 QN ) ( hold4 A ) ;
- h4 ( hold4 Y ) ( f4 D ) ;
- q4 ( f4 QN ) ( hold5 A ) ;
- h5 ( hold5 Y ) ( ram wd_in[0] ) ;
- q3 ( f3 QN ) ( hold6 A ) ;
- out0 ( hold6 Y ) ( PIN out0 ) ;
- rd0 ( ram rd_out[0] ) ( hold7 A ) ;
- h7 ( hold7 Y ) ( f5 D ) ;
END NETS
END DESIGN
