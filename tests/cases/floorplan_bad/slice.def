# slice layout with faults that check_floorplan.py must report, listed in expected.txt
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gsoa_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 49032 73440 ) ;
COMPONENTS 7 ;
    - u_bank0 fakeregfile_128x64 + FIXED ( 540 576 ) N ;
    - u_bank1 fakeregfile_128x64 + FIXED ( 540 34176 ) FN ;
    - u_bank2 fakeregfile_128x64 + FIXED ( 30000 576 ) N ;
    - u_table fakeregfile_32x46 + FIXED ( 42412 34176 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9504 10260 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - inverter0 INVx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -23976 -144 ) ( 23976 144 )
        + FIXED ( 24516 68424 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + PLACED ( 621 73340 ) N ;
    - emit_valid + NET emit_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + PLACED ( 12021 73340 ) N ;
    - tri_valid + NET tri_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + PLACED ( 20016 73340 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + PLACED ( 1701 73340 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + PLACED ( 2781 73340 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + PLACED ( 3861 73340 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain ( flop0 QN ) ( inverter0 A ) ( flop1 SI ) + USE SIGNAL ;
    - data ( inverter0 Y ) ( flop0 D ) ( flop1 D ) + USE SIGNAL ;
    - emit_valid ( PIN emit_valid ) + USE SIGNAL ;
    - tri_valid ( flop1 QN ) ( PIN tri_valid ) + USE SIGNAL ;
END NETS
END DESIGN
