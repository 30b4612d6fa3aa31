VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10.0 BY 20.0 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 4.128 0.084 4.152 ;
    END
  END clk
  PIN data_out
    DIRECTION OUTPUT ;
    PORT
      LAYER M5 ;
        RECT  5.0 19.9 5.024 20.0 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.0 0.5 2.0 19.5 ;
    END
  END VDD
END block
END LIBRARY
