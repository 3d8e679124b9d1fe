# ---------------------------------------------------------------
# sensor_site.lef  Black-box view of the sensor and monitor site
# ---------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sensor_site
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  SYMMETRY X Y ;
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
    LAYER M2 ;
      RECT 0 0 10 10 ;
    LAYER M3 ;
      RECT 0 0 10 10 ;
    LAYER M4 ;
      RECT 0 0 10 10 ;
    LAYER M5 ;
      RECT 0 0 10 10 ;
    LAYER M6 ;
      RECT 0 0 10 10 ;
    LAYER M7 ;
      RECT 0 0 10 10 ;
  END
END sensor_site

END LIBRARY
