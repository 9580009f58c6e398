# written by make_top.py
VERSION 5.8 ;
MACRO gsoa_merge
  CLASS BLOCK ;
  SIZE 125.172 BY 47.52 ;
END gsoa_merge
END LIBRARY
