VERSION 5.8 ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 7 ;
    - u_logic.state SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - u_logic.gate INVx1_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
    - u_logic.other INVx1_ASAP7_75t_L + PLACED ( 14000 10000 ) N ;
    - spare_group0_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - spare_group0_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 20500 10000 ) N ;
    - spare_group0_invx1_0 INVx1_ASAP7_75t_L + PLACED ( 21000 10000 ) N ;
    - spare_group0_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 21500 10000 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_group0_high ( spare_group0_tie_high H ) ( spare_group0_invx1_0 A ) ( spare_group0_nand2x1_0 B ) ( u_logic.gate A ) ;
    - spare_group0_low ( spare_group0_tie_low L ) ;
    - state ( u_logic.state QN ) ( spare_group0_nand2x1_0 A ) ;
    - spare_out ( spare_group0_invx1_0 Y ) ( u_logic.other A ) ;
    - gate_out ( u_logic.gate Y ) ( u_logic.state D ) ;
END NETS
END DESIGN
