VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  FOREIGN small_block 0 0 ;
  CLASS BLOCK ;
  SIZE 1.920 BY 1.080 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 0.504 0.240 0.528 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.960 0.840 0.984 1.080 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0.000 0.160 1.920 0.320 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0.000 0.640 1.920 0.800 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0.000 0.000 1.920 1.080 ;
    LAYER M2 ;
     RECT  0.000 0.000 1.920 1.080 ;
    LAYER M3 ;
     RECT  0.000 0.000 1.920 1.080 ;
    LAYER M4 ;
     RECT  0.000 0.000 1.920 1.080 ;
    LAYER M5 ;
     RECT  0.000 0.000 1.920 1.080 ;
    LAYER M6 ;
     RECT  0.000 0.000 1.920 1.080 ;
    LAYER M7 ;
     RECT  0.064 0.000 0.096 1.080 ;
     RECT  0.128 0.000 0.160 1.080 ;
     RECT  0.256 0.000 0.288 1.080 ;
     RECT  0.320 0.000 0.352 1.080 ;
     RECT  0.448 0.000 0.480 1.080 ;
     RECT  0.512 0.000 0.544 1.080 ;
     RECT  0.640 0.000 0.672 1.080 ;
     RECT  0.704 0.000 0.736 1.080 ;
     RECT  0.832 0.000 0.864 1.080 ;
     RECT  0.896 0.000 0.928 1.080 ;
     RECT  1.024 0.000 1.056 1.080 ;
     RECT  1.088 0.000 1.120 1.080 ;
     RECT  1.216 0.000 1.248 1.080 ;
     RECT  1.280 0.000 1.312 1.080 ;
     RECT  1.408 0.000 1.440 1.080 ;
     RECT  1.472 0.000 1.504 1.080 ;
     RECT  1.600 0.000 1.632 1.080 ;
     RECT  1.664 0.000 1.696 1.080 ;
     RECT  1.792 0.000 1.824 1.080 ;
     RECT  1.856 0.000 1.888 1.080 ;
    LAYER M8 ;
     RECT  0.000 0.000 1.920 1.080 ;
    LAYER M9 ;
     RECT  0.000 0.000 1.920 1.080 ;
  END
END small_block

END LIBRARY
