# Six counted cells fill 10.9% of the core, with one hold buffer at 8.2% of their
# area and two SLVT flops of six cells. Taps, decap and fill bring the whole to
# 68%, so every figure fails only if those are left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 140 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 140 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 140 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - tap2 TAPCELL_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - tap3 TAPCELL_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - flop0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 648 540 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1728 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - gate0 NAND2x1_ASAP7_75t_R + PLACED ( 3078 540 ) N ;
    - gate1 NAND2x1_ASAP7_75t_R + PLACED ( 3402 540 ) N ;
    - gate2 INVx2_ASAP7_75t_R + PLACED ( 3726 540 ) N ;
    - decap0 DECAPx10_ASAP7_75t_R + PLACED ( 3942 540 ) N ;
    - decap1 DECAPx10_ASAP7_75t_R + PLACED ( 5130 540 ) N ;
    - decap2 DECAPx10_ASAP7_75t_R + PLACED ( 6318 540 ) N ;
    - decap3 DECAPx10_ASAP7_75t_R + PLACED ( 648 810 ) FS ;
    - decap4 DECAPx10_ASAP7_75t_R + PLACED ( 1836 810 ) FS ;
    - decap5 DECAPx10_ASAP7_75t_R + PLACED ( 3024 810 ) FS ;
    - decap6 DECAPx10_ASAP7_75t_R + PLACED ( 4212 810 ) FS ;
    - decap7 DECAPx10_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
    - decap8 DECAPx10_ASAP7_75t_R + PLACED ( 6588 810 ) FS ;
    - decap9 DECAPx10_ASAP7_75t_R + PLACED ( 648 1080 ) N ;
    - decap10 DECAPx10_ASAP7_75t_R + PLACED ( 1836 1080 ) N ;
    - decap11 DECAPx10_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - decap12 DECAPx10_ASAP7_75t_R + PLACED ( 4212 1080 ) N ;
    - decap13 DECAPx10_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 6588 1080 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 6696 1080 ) N ;
END COMPONENTS
END DESIGN
