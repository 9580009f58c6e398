VERSION 5.8 ;
MACRO TIEHIx1_ASAP7_75t_L
  PIN H
    DIRECTION OUTPUT ;
  END H
END TIEHIx1_ASAP7_75t_L
MACRO TIELOx1_ASAP7_75t_L
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_L
MACRO INVx1_ASAP7_75t_L
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_L
MACRO NAND2x1_ASAP7_75t_L
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2x1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_L
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
END LIBRARY
