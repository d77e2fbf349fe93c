VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN clock
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.988 0 20.012 0.084 ;
    END
  END clock
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END data_in
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 1 10.8 19 ;
      LAYER M8 ;
        RECT  1 9.2 39 10.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  29.2 1 30.8 19 ;
      LAYER M8 ;
        RECT  1 13.2 39 14.8 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 20 ;
    LAYER M2 ;
     RECT  0 0 40 20 ;
    LAYER M3 ;
     RECT  0 0 40 20 ;
    LAYER M4 ;
     RECT  0 0 40 20 ;
    LAYER M5 ;
     RECT  0 0 40 20 ;
    LAYER M6 ;
     RECT  0 0 40 20 ;
    LAYER M7 ;
     RECT  0 0 40 20 ;
  END
END small_block

END LIBRARY
