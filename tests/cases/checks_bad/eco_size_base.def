VERSION 5.8 ;
DESIGN eco_size_base ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 360 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 360 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - u_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 756 540 ) N ;
    - u_gate_1 NAND2x1_ASAP7_75t_L + PLACED ( 972 540 ) N ;
    - u_and_0 AO21x1_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - u_and_1 AO32x1_ASAP7_75t_SL + PLACED ( 1404 540 ) N ;
    - u_state_reg SDFHx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_L + PLACED ( 2484 540 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 2916 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) FS ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 756 810 ) FS ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 3186 540 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_R + PLACED ( 972 810 ) FS ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1026 810 ) FS ;
    - u_ram fakeregfile_32x46 + FIXED ( 8640 1080 ) N ;
END COMPONENTS
END DESIGN
