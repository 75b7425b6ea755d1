VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN thermal_droop_sensor 0 0 ;
  SIZE 12.042 BY 16.200 ;
  SYMMETRY X Y ;
  PIN droop_threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 4.080 12.042 4.104 ;
    END
  END droop_threshold[0]
  PIN droop_threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 4.464 12.042 4.488 ;
    END
  END droop_threshold[1]
  PIN droop_threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 4.848 12.042 4.872 ;
    END
  END droop_threshold[2]
  PIN droop_threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 5.232 12.042 5.256 ;
    END
  END droop_threshold[3]
  PIN droop_threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 5.616 12.042 5.640 ;
    END
  END droop_threshold[4]
  PIN droop_threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 6.000 12.042 6.024 ;
    END
  END droop_threshold[5]
  PIN droop_threshold[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 6.384 12.042 6.408 ;
    END
  END droop_threshold[6]
  PIN droop_threshold[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 6.768 12.042 6.792 ;
    END
  END droop_threshold[7]
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 7.152 12.042 7.176 ;
    END
  END enable
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 11.898 7.536 12.042 7.560 ;
    END
  END clk
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 7.920 12.042 7.944 ;
    END
  END valid
  PIN droop
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 8.304 12.042 8.328 ;
    END
  END droop
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 8.688 12.042 8.712 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 9.072 12.042 9.096 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 9.456 12.042 9.480 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 9.840 12.042 9.864 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 10.224 12.042 10.248 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 10.608 12.042 10.632 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 10.992 12.042 11.016 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 11.376 12.042 11.400 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 11.760 12.042 11.784 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.898 12.144 12.042 12.168 ;
    END
  END temp_code[9]
  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.096 2.880 11.946 3.168 ;
        RECT 0.096 6.976 11.946 7.264 ;
        RECT 0.096 11.072 11.946 11.360 ;
        RECT 0.096 15.168 11.946 15.456 ;
    END
  END VDD_SENSOR
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.096 0.832 11.946 1.120 ;
        RECT 0.096 4.928 11.946 5.216 ;
        RECT 0.096 9.024 11.946 9.312 ;
        RECT 0.096 13.120 11.946 13.408 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.042 16.200 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.042 16.200 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.042 16.200 ;
    # M4 stays open in a 0.24 um strip on the east edge over the pin band, so the
    # router can reach each pin end-on. Every other layer up to M5 is closed.
    LAYER M4 ;
      RECT 0.000 0.000 11.802 16.200 ;
      RECT 11.802 0.000 12.042 3.888 ;
      RECT 11.802 12.336 12.042 16.200 ;
    LAYER M5 ;
      RECT 0.000 0.000 12.042 16.200 ;
  END
END thermal_droop_sensor

END LIBRARY
