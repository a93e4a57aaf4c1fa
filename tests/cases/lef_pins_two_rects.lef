# A signal pin with two rectangles, which lef_pins.py must refuse
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN b_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.5 0.069 1.524 ;
        RECT  0 2.5 0.069 2.524 ;
    END
  END b_in
  PIN a_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  5.984 0 6.016 0.069 ;
    END
  END a_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  1 1 2 9 ;
        RECT  3 1 4 9 ;
    END
  END VDD
END block
END LIBRARY
