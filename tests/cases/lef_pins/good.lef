# A small abstract, written for the pin comparison's cases
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.000 0.100 4.024 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.000 0.100 5.024 ;
    END
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.000 9.900 10.024 10.000 ;
    END
  END data_out[0]
END block
END LIBRARY
