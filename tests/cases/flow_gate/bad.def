VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 340 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 340 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - inv0 INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - buf0 BUFx2_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - buf1 BUFx2_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - buf2 BUFx2_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - ram0 fakeram7_128x64 + FIXED ( 8000 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + PLACED ( 2604 10560 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + PLACED ( 1020 10560 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + PLACED ( 4332 10560 ) N ;
    - ch_out + NET ch_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + PLACED ( 5412 10560 ) N ;
    - fab_out + NET fab_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 240 )
        + PLACED ( 6492 10560 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -240 ) ( 60 240 )
        + PLACED ( 6012 10560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -240 ) ( 60 240 )
        + PLACED ( 7212 10560 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( inv0 VDD ) ( flop0 VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 19460 810 )
      + USE POWER ;
    - VSS ( inv0 VSS ) ( flop0 VSS ) ( buf0 VSS )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 19460 540 )
      + USE GROUND ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( flop0 CLK )
      + ROUTED M4 ( 2604 10560 ) ( 2604 700 ) ;
    - a ( PIN a ) ( inv0 A )
      + ROUTED M4 ( 1020 10560 ) ( 1020 700 ) ;
    - d ( inv0 Y ) ( flop0 D )
      + ROUTED M2 ( 1300 700 ) ( 2300 700 ) ;
    - q ( flop0 QN ) ( buf0 A ) ( buf1 A ) ( buf2 A ) ;
    - y ( buf0 Y ) ( PIN y )
      + ROUTED M4 ( 4332 700 ) ( 4332 10560 ) ;
    - ch_out ( buf1 Y ) ( PIN ch_out )
      + ROUTED M4 ( 5412 700 ) ( 5412 10560 ) ;
    - fab_out ( buf2 Y ) ( PIN fab_out )
      + ROUTED M4 ( 6492 700 ) ( 6492 10560 ) ;
END NETS
END DESIGN
