# Mini partition abstracts for the floorplan check cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mini_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.368 BY 20.25 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M3 ;
        RECT 5.184 0.000 5.202 0.144 ;
    END
  END core_clk
  PIN dsc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.424 0.144 ;
    END
  END dsc_valid
  PIN port_up
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.200 0.000 7.218 0.144 ;
    END
  END port_up
  PIN cpy_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.184 20.106 5.208 20.250 ;
    END
  END cpy_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.000 10.368 6.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 12.000 10.368 12.288 ;
    END
  END VSS
END mini_lane

MACRO mini_head
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.368 BY 10.26 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M3 ;
        RECT 5.184 0.000 5.202 0.144 ;
    END
  END core_clk
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.424 0.144 ;
    END
  END ing_valid
  PIN dsc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.184 10.116 5.208 10.260 ;
    END
  END dsc_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.000 10.368 3.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.000 10.368 6.288 ;
    END
  END VSS
END mini_head

# a head twice as wide, for the utilization case
MACRO mini_head_wide
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.736 BY 10.26 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M3 ;
        RECT 10.368 0.000 10.386 0.144 ;
    END
  END core_clk
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.584 0.000 7.608 0.144 ;
    END
  END ing_valid
  PIN dsc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.368 10.116 10.392 10.260 ;
    END
  END dsc_valid
END mini_head_wide

END LIBRARY
