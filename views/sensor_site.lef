# ---------------------------------------------------------------
# sensor_site.lef  Black-box view of the sensor and monitor site
# ---------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sensor_site
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.044 BY 10.224 ;
  SYMMETRY X Y ;
  OBS
    LAYER M1 ;
      RECT 0 0 10.044 10.224 ;
    LAYER M2 ;
      RECT 0 0 10.044 10.224 ;
    LAYER M3 ;
      RECT 0 0 10.044 10.224 ;
    LAYER M4 ;
      RECT 0 0 10.044 10.224 ;
    LAYER M5 ;
      RECT 0 0 10.044 10.224 ;
    LAYER M6 ;
      RECT 0 0 10.044 10.224 ;
    LAYER M7 ;
      RECT 0 0 10.044 10.224 ;
  END
END sensor_site

END LIBRARY
