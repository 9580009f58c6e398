VERSION 5.8 ;
DESIGN levels_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32400 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 580 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_part0 levels_part + FIXED ( 540 1080 ) N ;
    - u_part1 levels_part + FIXED ( 16200 1080 ) N ;
    - u_d INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
END COMPONENTS
END DESIGN
