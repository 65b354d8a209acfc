VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny_reg
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tiny_reg 0 0 ;
  SIZE 2.16 BY 1.08 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 0 0.504 0.072 0.576 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 0 0.216 0.072 0.288 ;
    END
  END d
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 0 0.792 0.072 0.864 ;
    END
  END rst_n
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.088 0.504 2.16 0.576 ;
    END
  END q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.5 0.9 1.6 0.996 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 0.5 0.084 1.6 0.18 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 2.16 1.08 ;
  END
END tiny_reg

END LIBRARY
