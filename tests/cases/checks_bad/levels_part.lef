VERSION 5.8 ;
MACRO levels_part
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
END levels_part
END LIBRARY
