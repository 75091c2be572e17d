# ==============================================================
# equal.lef   Case top abstract with the reference's pins
# ==============================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_top
  FOREIGN case_top 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  9.984 29.916 10.008 30 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  11.2 29.931 11.232 30 ;
    END
  END rst_n
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.48 29.916 12.504 30 ;
    END
  END req_valid
  PIN req_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.128 0.048 10.152 ;
    END
  END req_data[0]
  PIN req_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 11.52 0.04 11.552 ;
    END
  END req_data[1]
  PIN req_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.912 0.048 12.936 ;
    END
  END req_data[2]
  PIN rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.952 10.128 20 10.152 ;
    END
  END rsp_valid
  PIN rsp_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  19.96 11.52 20 11.552 ;
    END
  END rsp_data[0]
  PIN rsp_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.952 12.912 20 12.936 ;
    END
  END rsp_data[1]
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.048 0 6.072 0.084 ;
    END
  END scan_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.8 -0.009 4.8 30.009 ;
        RECT  14.8 -0.009 16.8 30.009 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.8 -0.009 10.8 30.009 ;
        RECT  17.8 -0.009 19.8 30.009 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 30 ;
  END
END case_top
END LIBRARY
