# Outline of bfc_tile for tests/test_check_targets.py, written by hand from doc/floorplan.rst.
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bfc_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 203.796 BY 104.220 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 101.700 104.100 101.724 104.220 ;
    END
  END clk_core
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 203.796 104.220 ;
  END
END bfc_tile

END LIBRARY
