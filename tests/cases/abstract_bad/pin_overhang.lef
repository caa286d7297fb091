VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bp_slice
  FOREIGN bp_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 50 ;
  PIN s_proj_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.996 0.084 10.02 ;
    END
  END s_proj_tvalid
  PIN m_vox_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 9.996 60 10.02 ;
    END
  END m_vox_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  44.2 0 45.8 50 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  9.2 -0.009 10.8 50.009 ;
    END
  END VSS
  OBS
    LAYER RVTN ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER RVTP ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER M1 ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER M2 ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER M3 ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER M4 ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER M5 ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER M6 ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER M7 ;
     RECT  0.000 0.000 60.000 25.000 ;
     RECT  0.000 25.000 35.000 50.000 ;
    LAYER M8 ;
     RECT  0.000 29.200 60.000 30.800 ;
     RECT  0.000 39.200 60.000 40.800 ;
  END
END bp_slice
END LIBRARY
