# ============================================================================
# thermal_sensor.lef: abstract of the thermal sensor macro
# ============================================================================

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 16.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 6.132 15.760 6.156 16.000 ;
    END
  END clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 6.612 15.760 6.636 16.000 ;
    END
  END enable
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.092 15.760 7.116 16.000 ;
    END
  END start
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 7.572 15.760 7.596 16.000 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.052 15.760 8.076 16.000 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 8.532 15.760 8.556 16.000 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.012 15.760 9.036 16.000 ;
    END
  END trim[3]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.492 15.760 9.516 16.000 ;
    END
  END done
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 9.972 15.760 9.996 16.000 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.452 15.760 10.476 16.000 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 10.932 15.760 10.956 16.000 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.412 15.760 11.436 16.000 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 11.892 15.760 11.916 16.000 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.372 15.760 12.396 16.000 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 12.852 15.760 12.876 16.000 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.332 15.760 13.356 16.000 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 13.812 15.760 13.836 16.000 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
      RECT 14.292 15.760 14.316 16.000 ;
    END
  END code[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
      RECT 1.764 0.480 2.268 15.360 ;
      RECT 8.292 0.480 8.796 15.360 ;
      RECT 14.820 0.480 15.324 15.360 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
      RECT 5.028 0.480 5.532 15.360 ;
      RECT 11.556 0.480 12.060 15.360 ;
      RECT 18.084 0.480 18.588 15.360 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 20.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 20.000 15.520 ;
      RECT 0.000 15.520 6.012 16.000 ;
      RECT 14.436 15.520 20.000 16.000 ;
  END
END thermal_sensor

END LIBRARY
