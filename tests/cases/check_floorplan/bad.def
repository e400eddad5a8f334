VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 140 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop3 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + PLACED ( 4332 4080 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + PLACED ( 2604 4080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + PLACED ( 1596 4080 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 240 12 )
        + PLACED ( 8400 2124 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -240 ) ( 12 240 )
        + PLACED ( 6012 4080 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain0 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - chain1 ( flop1 QN ) ( flop2 SI ) ( flop3 SI ) + USE SIGNAL ;
    - chain2 ( flop2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain3 ( flop3 QN ) + USE SIGNAL ;
END NETS
END DESIGN
