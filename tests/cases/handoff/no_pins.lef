VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO batam_pcs
  FOREIGN batam_pcs 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  3.888 2.151 4.432 13.849 ;
        RECT  13.888 2.151 14.432 13.849 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  4.976 2.151 5.52 13.849 ;
        RECT  14.976 2.151 15.52 13.849 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 16 ;
  END
END batam_pcs

END LIBRARY
