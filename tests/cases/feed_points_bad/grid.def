VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M9 1700 + SHAPE STRIPE ( 7240 531 ) ( 7240 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 12640 531 ) ( 12640 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 18040 531 ) ( 18040 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 23440 531 ) ( 23440 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 28840 531 ) ( 28840 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 34240 531 ) ( 34240 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 39640 531 ) ( 39640 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 45040 531 ) ( 45040 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 50440 531 ) ( 50440 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 55840 531 ) ( 55840 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 61240 531 ) ( 61240 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 66640 531 ) ( 66640 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 72040 531 ) ( 72040 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 77440 531 ) ( 77440 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 82840 531 ) ( 82840 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 88240 531 ) ( 88240 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 93640 531 ) ( 93640 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 99040 531 ) ( 99040 49469 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M9 1700 + SHAPE STRIPE ( 4540 531 ) ( 4540 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 9940 531 ) ( 9940 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 15340 531 ) ( 15340 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 20740 531 ) ( 20740 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 26140 531 ) ( 26140 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 31540 531 ) ( 31540 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 36940 531 ) ( 36940 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 42340 531 ) ( 42340 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 47740 531 ) ( 47740 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 53140 531 ) ( 53140 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 58540 531 ) ( 58540 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 63940 531 ) ( 63940 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 69340 531 ) ( 69340 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 74740 531 ) ( 74740 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 80140 531 ) ( 80140 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 85540 531 ) ( 85540 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 90940 531 ) ( 90940 49469 )
    NEW M9 1700 + SHAPE STRIPE ( 96340 531 ) ( 96340 49469 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
