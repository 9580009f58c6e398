VERSION 5.8 ;
DESIGN levels_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 756 540 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 972 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
END COMPONENTS
END DESIGN
