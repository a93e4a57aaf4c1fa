# A LEF with supply pins only, which lef_pins.py must refuse
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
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
