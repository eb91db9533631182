VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssa_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 1000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_logic.a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_logic.b NAND2xp5_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - u_logic.c BUFx2_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
