VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pseq_process_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pseq_process_monitor 0 0 ;
  SIZE 350.000 BY 350.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal4 ;
        RECT 300.000 340.000 300.400 350.000 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT 310.080 340.000 310.480 350.000 ;
    END
  END enable
  PIN count[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 320.000 350.000 320.400 ;
    END
  END count[15]
  PIN count[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 314.960 350.000 315.360 ;
    END
  END count[14]
  PIN count[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 309.920 350.000 310.320 ;
    END
  END count[13]
  PIN count[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 304.880 350.000 305.280 ;
    END
  END count[12]
  PIN count[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 299.840 350.000 300.240 ;
    END
  END count[11]
  PIN count[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 294.800 350.000 295.200 ;
    END
  END count[10]
  PIN count[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 289.760 350.000 290.160 ;
    END
  END count[9]
  PIN count[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 284.720 350.000 285.120 ;
    END
  END count[8]
  PIN count[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 279.680 350.000 280.080 ;
    END
  END count[7]
  PIN count[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 274.640 350.000 275.040 ;
    END
  END count[6]
  PIN count[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 269.600 350.000 270.000 ;
    END
  END count[5]
  PIN count[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 264.560 350.000 264.960 ;
    END
  END count[4]
  PIN count[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 259.520 350.000 259.920 ;
    END
  END count[3]
  PIN count[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 254.480 350.000 254.880 ;
    END
  END count[2]
  PIN count[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 249.440 350.000 249.840 ;
    END
  END count[1]
  PIN count[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 244.400 350.000 244.800 ;
    END
  END count[0]
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 340.000 239.360 350.000 239.760 ;
    END
  END valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT 10.000 30.000 330.000 34.000 ;
        RECT 10.000 110.000 330.000 114.000 ;
        RECT 10.000 190.000 330.000 194.000 ;
        RECT 10.000 270.000 330.000 274.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT 10.000 70.000 330.000 74.000 ;
        RECT 10.000 150.000 330.000 154.000 ;
        RECT 10.000 230.000 330.000 234.000 ;
        RECT 10.000 310.000 330.000 314.000 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 10.000 10.000 340.000 340.000 ;
    LAYER Metal2 ;
      RECT 10.000 10.000 340.000 340.000 ;
    LAYER Metal3 ;
      RECT 10.000 10.000 340.000 340.000 ;
    LAYER Metal4 ;
      RECT 10.000 10.000 340.000 340.000 ;
  END
END pseq_process_monitor

END LIBRARY
