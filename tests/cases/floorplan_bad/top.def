# written by make_top.py: a top layout with faults that check_floorplan.py must report
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gsoa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 180000 ) ;
COMPONENTS 5 ;
    - u_slice0 gsoa_slice + FIXED ( 10000 10000 ) N ;
    - u_slice1 gsoa_slice + FIXED ( 82564 10000 ) N ;
    - u_slice2 gsoa_slice + FIXED ( 155128 10000 ) N ;
    - u_slice3 gsoa_slice + FIXED ( 227692 10000 ) N ;
    - u_merge gsoa_merge + FIXED ( 82564 102620 ) FN ;
END COMPONENTS
PINS 131 ;
    - setup_data[0] + NET setup_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120000 ) N ;
    - setup_data[1] + NET setup_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120072 ) N ;
    - setup_data[2] + NET setup_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120144 ) N ;
    - setup_data[3] + NET setup_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120216 ) N ;
    - setup_data[4] + NET setup_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120288 ) N ;
    - setup_data[5] + NET setup_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120360 ) N ;
    - setup_data[6] + NET setup_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120432 ) N ;
    - setup_data[7] + NET setup_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120504 ) N ;
    - setup_data[8] + NET setup_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120576 ) N ;
    - setup_data[9] + NET setup_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120648 ) N ;
    - setup_data[10] + NET setup_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120720 ) N ;
    - setup_data[11] + NET setup_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120792 ) N ;
    - setup_data[12] + NET setup_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120864 ) N ;
    - setup_data[13] + NET setup_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 120936 ) N ;
    - setup_data[14] + NET setup_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121008 ) N ;
    - setup_data[15] + NET setup_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121080 ) N ;
    - setup_data[16] + NET setup_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121152 ) N ;
    - setup_data[17] + NET setup_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121224 ) N ;
    - setup_data[18] + NET setup_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121296 ) N ;
    - setup_data[19] + NET setup_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121368 ) N ;
    - setup_data[20] + NET setup_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121440 ) N ;
    - setup_data[21] + NET setup_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121512 ) N ;
    - setup_data[22] + NET setup_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121584 ) N ;
    - setup_data[23] + NET setup_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121656 ) N ;
    - setup_data[24] + NET setup_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121728 ) N ;
    - setup_data[25] + NET setup_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121800 ) N ;
    - setup_data[26] + NET setup_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121872 ) N ;
    - setup_data[27] + NET setup_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 121944 ) N ;
    - setup_data[28] + NET setup_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122016 ) N ;
    - setup_data[29] + NET setup_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122088 ) N ;
    - setup_data[30] + NET setup_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122160 ) N ;
    - setup_data[31] + NET setup_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122232 ) N ;
    - setup_data[32] + NET setup_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122304 ) N ;
    - setup_data[33] + NET setup_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122376 ) N ;
    - setup_data[34] + NET setup_data[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122448 ) N ;
    - setup_data[35] + NET setup_data[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122520 ) N ;
    - setup_data[36] + NET setup_data[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122592 ) N ;
    - setup_data[37] + NET setup_data[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122664 ) N ;
    - setup_data[38] + NET setup_data[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122736 ) N ;
    - setup_data[39] + NET setup_data[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122808 ) N ;
    - setup_data[40] + NET setup_data[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122880 ) N ;
    - setup_data[41] + NET setup_data[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 122952 ) N ;
    - setup_data[42] + NET setup_data[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123024 ) N ;
    - setup_data[43] + NET setup_data[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123096 ) N ;
    - setup_data[44] + NET setup_data[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123168 ) N ;
    - setup_data[45] + NET setup_data[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123240 ) N ;
    - setup_data[46] + NET setup_data[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123312 ) N ;
    - setup_data[47] + NET setup_data[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123384 ) N ;
    - setup_data[48] + NET setup_data[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123456 ) N ;
    - setup_data[49] + NET setup_data[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123528 ) N ;
    - setup_data[50] + NET setup_data[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123600 ) N ;
    - setup_data[51] + NET setup_data[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123672 ) N ;
    - setup_data[52] + NET setup_data[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123744 ) N ;
    - setup_data[53] + NET setup_data[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123816 ) N ;
    - setup_data[54] + NET setup_data[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123888 ) N ;
    - setup_data[55] + NET setup_data[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 123960 ) N ;
    - setup_data[56] + NET setup_data[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124032 ) N ;
    - setup_data[57] + NET setup_data[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124104 ) N ;
    - setup_data[58] + NET setup_data[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124176 ) N ;
    - setup_data[59] + NET setup_data[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124248 ) N ;
    - setup_data[60] + NET setup_data[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124320 ) N ;
    - setup_data[61] + NET setup_data[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124392 ) N ;
    - setup_data[62] + NET setup_data[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124464 ) N ;
    - setup_data[63] + NET setup_data[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124536 ) N ;
    - setup_data[64] + NET setup_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124608 ) N ;
    - setup_data[65] + NET setup_data[65] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124680 ) N ;
    - setup_data[66] + NET setup_data[66] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124752 ) N ;
    - setup_data[67] + NET setup_data[67] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124824 ) N ;
    - setup_data[68] + NET setup_data[68] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124896 ) N ;
    - setup_data[69] + NET setup_data[69] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 124968 ) N ;
    - setup_data[70] + NET setup_data[70] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125040 ) N ;
    - setup_data[71] + NET setup_data[71] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125112 ) N ;
    - setup_data[72] + NET setup_data[72] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125184 ) N ;
    - setup_data[73] + NET setup_data[73] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125256 ) N ;
    - setup_data[74] + NET setup_data[74] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125328 ) N ;
    - setup_data[75] + NET setup_data[75] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125400 ) N ;
    - setup_data[76] + NET setup_data[76] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125472 ) N ;
    - setup_data[77] + NET setup_data[77] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125544 ) N ;
    - setup_data[78] + NET setup_data[78] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125616 ) N ;
    - setup_data[79] + NET setup_data[79] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125688 ) N ;
    - setup_data[80] + NET setup_data[80] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125760 ) N ;
    - setup_data[81] + NET setup_data[81] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125832 ) N ;
    - setup_data[82] + NET setup_data[82] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125904 ) N ;
    - setup_data[83] + NET setup_data[83] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 125976 ) N ;
    - setup_data[84] + NET setup_data[84] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126048 ) N ;
    - setup_data[85] + NET setup_data[85] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126120 ) N ;
    - setup_data[86] + NET setup_data[86] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126192 ) N ;
    - setup_data[87] + NET setup_data[87] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126264 ) N ;
    - setup_data[88] + NET setup_data[88] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126336 ) N ;
    - setup_data[89] + NET setup_data[89] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126408 ) N ;
    - setup_data[90] + NET setup_data[90] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126480 ) N ;
    - setup_data[91] + NET setup_data[91] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126552 ) N ;
    - setup_data[92] + NET setup_data[92] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126624 ) N ;
    - setup_data[93] + NET setup_data[93] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126696 ) N ;
    - setup_data[94] + NET setup_data[94] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126768 ) N ;
    - setup_data[95] + NET setup_data[95] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126840 ) N ;
    - setup_data[96] + NET setup_data[96] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126912 ) N ;
    - setup_data[97] + NET setup_data[97] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 126984 ) N ;
    - setup_data[98] + NET setup_data[98] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127056 ) N ;
    - setup_data[99] + NET setup_data[99] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127128 ) N ;
    - setup_data[100] + NET setup_data[100] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127200 ) N ;
    - setup_data[101] + NET setup_data[101] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127272 ) N ;
    - setup_data[102] + NET setup_data[102] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127344 ) N ;
    - setup_data[103] + NET setup_data[103] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127416 ) N ;
    - setup_data[104] + NET setup_data[104] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127488 ) N ;
    - setup_data[105] + NET setup_data[105] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127560 ) N ;
    - setup_data[106] + NET setup_data[106] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127632 ) N ;
    - setup_data[107] + NET setup_data[107] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127704 ) N ;
    - setup_data[108] + NET setup_data[108] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127776 ) N ;
    - setup_data[109] + NET setup_data[109] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127848 ) N ;
    - setup_data[110] + NET setup_data[110] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127920 ) N ;
    - setup_data[111] + NET setup_data[111] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 127992 ) N ;
    - setup_data[112] + NET setup_data[112] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128064 ) N ;
    - setup_data[113] + NET setup_data[113] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128136 ) N ;
    - setup_data[114] + NET setup_data[114] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128208 ) N ;
    - setup_data[115] + NET setup_data[115] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128280 ) N ;
    - setup_data[116] + NET setup_data[116] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128352 ) N ;
    - setup_data[117] + NET setup_data[117] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128424 ) N ;
    - setup_data[118] + NET setup_data[118] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128496 ) N ;
    - setup_data[119] + NET setup_data[119] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128568 ) N ;
    - setup_data[120] + NET setup_data[120] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128640 ) N ;
    - setup_data[121] + NET setup_data[121] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128712 ) N ;
    - setup_data[122] + NET setup_data[122] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128784 ) N ;
    - setup_data[123] + NET setup_data[123] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128856 ) N ;
    - setup_data[124] + NET setup_data[124] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 128928 ) N ;
    - setup_data[125] + NET setup_data[125] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 129000 ) N ;
    - setup_data[126] + NET setup_data[126] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 129072 ) N ;
    - setup_data[127] + NET setup_data[127] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 129144 ) N ;
    - setup_data[128] + NET setup_data[128] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 129216 ) N ;
    - setup_data[129] + NET setup_data[129] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 399900 129288 ) N ;
    - so_valid + NET so_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 90000 ) N ;
END PINS
END DESIGN
