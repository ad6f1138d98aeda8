VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 100.000 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 10.000 99.000 10.400 100.000 ;
    END
  END a
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT 20.000 99.000 20.400 100.000 ;
    END
  END clk
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 30.000 99.000 30.400 100.000 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 10.000 100.000 14.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 0.000 30.000 100.000 34.000 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 100.000 100.000 ;
  END
END block

END LIBRARY
