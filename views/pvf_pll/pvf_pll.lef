# ============================================================================
# pvf_pll.lef  clock multiplier abstract, 40 x 30 um
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pvf_pll
  CLASS BLOCK ;
  FOREIGN pvf_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;

  # signal pins, M7 tracks on the south edge
  PIN clk_ref
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 8.000 0.000 8.032 0.400 ;
    END
  END clk_ref
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT 19.968 0.000 20.000 0.400 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 24.000 0.000 24.032 0.400 ;
    END
  END lock
  PIN pll_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 25.600 0.000 25.632 0.400 ;
    END
  END pll_div[0]
  PIN pll_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 25.856 0.000 25.888 0.400 ;
    END
  END pll_div[1]
  PIN pll_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 26.112 0.000 26.144 0.400 ;
    END
  END pll_div[2]
  PIN pll_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 26.368 0.000 26.400 0.400 ;
    END
  END pll_div[3]
  PIN pll_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 26.624 0.000 26.656 0.400 ;
    END
  END pll_div[4]
  PIN pll_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 26.880 0.000 26.912 0.400 ;
    END
  END pll_div[5]
  PIN pll_bw[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 27.136 0.000 27.168 0.400 ;
    END
  END pll_bw[0]
  PIN pll_bw[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 27.392 0.000 27.424 0.400 ;
    END
  END pll_bw[1]

  # supply pins, M8 straps
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 1.900 39.000 3.100 ;
        RECT 1.000 11.900 39.000 13.100 ;
        RECT 1.000 21.900 39.000 23.100 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 6.900 39.000 8.100 ;
        RECT 1.000 16.900 39.000 18.100 ;
        RECT 1.000 26.900 39.000 28.100 ;
    END
  END VSS

  # routing keep-out below M7
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 30.000 ;
  END
END pvf_pll

END LIBRARY
