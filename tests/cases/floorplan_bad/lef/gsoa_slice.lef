# written by make_top.py
VERSION 5.8 ;
MACRO gsoa_slice
  CLASS BLOCK ;
  SIZE 57.564 BY 82.62 ;
END gsoa_slice
END LIBRARY
