VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO buyo_cfr
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN buyo_cfr 0 0 ;
  SIZE 10.000 BY 10.000 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.100 1.024 ;
    END
  END in_valid
  PIN spare
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.900 1.000 10.000 1.024 ;
    END
  END spare
  OBS
    LAYER M6 ;
      RECT 0 0 10.000 10.000 ;
    LAYER M7 ;
      RECT 0.064 0 0.160 10.000 ;
      RECT 0.100 0 0.300 10.000 ;
  END
END buyo_cfr

END LIBRARY
