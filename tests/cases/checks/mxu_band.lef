# ----------------------------------------------------------------------------
# mxu_band.lef : band outline for the top rule self-test
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO mxu_band
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 140.4 BY 70.2 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 30 0.2 30.024 ;
    END
  END scan_in[0]
END mxu_band
END LIBRARY
