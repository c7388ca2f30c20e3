# ============================================================================
# thermal_sensor.lef
# Abstract view of the thermal sensor macro
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 12.000 ;
  SYMMETRY X Y ;

  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 3.960 11.784 3.978 12.000 ;
      LAYER M2 ;
        RECT 3.906 11.952 4.032 11.970 ;
    END
  END CLK

  PIN START
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.824 11.784 4.842 12.000 ;
      LAYER M2 ;
        RECT 4.770 11.952 4.896 11.970 ;
    END
  END START

  PIN DONE
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 5.688 11.784 5.706 12.000 ;
      LAYER M2 ;
        RECT 5.634 11.952 5.760 11.970 ;
    END
  END DONE

  PIN CODE[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 6.552 11.784 6.570 12.000 ;
      LAYER M2 ;
        RECT 6.498 11.952 6.624 11.970 ;
    END
  END CODE[0]

  PIN CODE[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 7.416 11.784 7.434 12.000 ;
      LAYER M2 ;
        RECT 7.362 11.952 7.488 11.970 ;
    END
  END CODE[1]

  PIN CODE[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 8.280 11.784 8.298 12.000 ;
      LAYER M2 ;
        RECT 8.226 11.952 8.352 11.970 ;
    END
  END CODE[2]

  PIN CODE[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 9.144 11.784 9.162 12.000 ;
      LAYER M2 ;
        RECT 9.090 11.952 9.216 11.970 ;
    END
  END CODE[3]

  PIN CODE[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 10.008 11.784 10.026 12.000 ;
      LAYER M2 ;
        RECT 9.954 11.952 10.080 11.970 ;
    END
  END CODE[4]

  PIN CODE[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 10.872 11.784 10.890 12.000 ;
      LAYER M2 ;
        RECT 10.818 11.952 10.944 11.970 ;
    END
  END CODE[5]

  PIN CODE[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 11.736 11.784 11.754 12.000 ;
      LAYER M2 ;
        RECT 11.682 11.952 11.808 11.970 ;
    END
  END CODE[6]

  PIN CODE[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 12.600 11.784 12.618 12.000 ;
      LAYER M2 ;
        RECT 12.546 11.952 12.672 11.970 ;
    END
  END CODE[7]

  PIN CODE[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 13.464 11.784 13.482 12.000 ;
      LAYER M2 ;
        RECT 13.410 11.952 13.536 11.970 ;
    END
  END CODE[8]

  PIN CODE[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 14.328 11.784 14.346 12.000 ;
      LAYER M2 ;
        RECT 14.274 11.952 14.400 11.970 ;
    END
  END CODE[9]

  PIN CODE[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 15.192 11.784 15.210 12.000 ;
      LAYER M2 ;
        RECT 15.138 11.952 15.264 11.970 ;
    END
  END CODE[10]

  PIN CODE[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 16.056 11.784 16.074 12.000 ;
      LAYER M2 ;
        RECT 16.002 11.952 16.128 11.970 ;
    END
  END CODE[11]

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.304 0.288 2.712 11.424 ;
        RECT 12.288 0.288 12.696 11.424 ;
    END
  END VDDA

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 7.296 0.288 7.704 11.424 ;
        RECT 17.280 0.288 17.688 11.424 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 11.880 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 11.700 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 12.000 ;
  END

END thermal_sensor

END LIBRARY
