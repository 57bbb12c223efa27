# ============================================================================
# sic_pll.lef  Abstract of the PLL black box
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sic_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sic_pll 0 0 ;
  SIZE 180 BY 150 ;
  SYMMETRY X Y ;

  # --------------------------------------------------------------------------
  # Signal pins, east edge
  # --------------------------------------------------------------------------
  # Pin centres sit on multiples of 3.36 um, which is on both the 0.42 and
  # the 0.48 um Metal3 track grids. CLK is kept 37 um away from REF.

  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 179 50.15 180 50.65 ;
    END
  END REF

  PIN RST_N
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 179 60.23 180 60.73 ;
    END
  END RST_N

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 179 70.31 180 70.81 ;
    END
  END LOCK

  PIN CLK
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 0.5 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 179 87.11 180 87.61 ;
    END
  END CLK

  # --------------------------------------------------------------------------
  # Supply pins, west edge
  # --------------------------------------------------------------------------

  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 0 80 8 140 ;
    END
  END VDDPLL

  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 0 10 8 70 ;
    END
  END VSSPLL

  # --------------------------------------------------------------------------
  # Obstructions
  # --------------------------------------------------------------------------
  # Metal3 keeps 0.4 um clear around each signal pin so that the router can
  # reach it from the east. TopMetal1 leaves a 12 um strip on the west edge
  # free for the supply pins and their straps.

  OBS
    LAYER Metal1 ;
      RECT 0 0 180 150 ;
    LAYER Metal2 ;
      RECT 0 0 180 150 ;
    LAYER Metal3 ;
      RECT 0 0 178.6 150 ;
      RECT 178.6 0 180 49.73 ;
      RECT 178.6 51.07 180 59.81 ;
      RECT 178.6 61.15 180 69.89 ;
      RECT 178.6 71.23 180 86.69 ;
      RECT 178.6 88.03 180 150 ;
    LAYER Metal4 ;
      RECT 0 0 180 150 ;
    LAYER Metal5 ;
      RECT 0 0 180 150 ;
    LAYER TopMetal1 ;
      RECT 12 0 180 150 ;
  END
END sic_pll

END LIBRARY
