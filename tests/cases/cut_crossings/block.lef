VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 4 BY 4 ;
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.9 0.1 2.1 ;
    END
  END out
  OBS
    LAYER M1 ;
      RECT 0 0 4 4 ;
    LAYER M2 ;
      RECT 0 0 4 4 ;
    LAYER M4 ;
      RECT 0 0 4 4 ;
  END
END blk

END LIBRARY
