VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ssa_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - TAP_TAPCELL_ROW_1_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) FS ;
    - u_link.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 756 540 ) N ;
    - _101_ AO32x1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 756 810 ) FS ;
    - _105_ BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_crc_check.word_data\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 756 1620 ) N ;
    - eco1_1 AO32x1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - eco1_3 INVx1_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
    - FILLER_1_20 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1620 810 ) FS ;
    - FILLER_2_18 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1512 1080 ) N ;
END COMPONENTS
END DESIGN
