VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tma
  FOREIGN tma 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 120 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30 0 30.024 0.084 ;
    END
  END clk
  PIN dsp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.48 119.93 4.512 120 ;
    END
  END dsp_valid
  PIN l1_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  59.93 100.016 60 100.048 ;
    END
  END l1_req_valid
  PIN l1_rsp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  59.916 90 60 90.024 ;
    END
  END l1_rsp_valid
  PIN trf_rd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 60.016 0.07 60.048 ;
    END
  END trf_rd_data[0]
  PIN trf_wr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.128 0.084 4.152 ;
    END
  END trf_wr_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  10 1 11.6 119 ;
        RECT  31.6 1 33.2 119 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  20.8 1 22.4 119 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.0 0.0 60.0 70.0 ;
      RECT 0.0 88.0 60.0 120.0 ;
      RECT 0.0 70.0 15.0 88.0 ;
      RECT 33.0 70.0 60.0 88.0 ;
    LAYER M2 ;
      RECT 0.0 0.0 60.0 70.0 ;
      RECT 0.0 88.0 60.0 120.0 ;
      RECT 0.0 70.0 15.0 88.0 ;
      RECT 33.0 70.0 60.0 88.0 ;
    LAYER M3 ;
      RECT 0.0 0.0 60.0 70.0 ;
      RECT 0.0 88.0 60.0 120.0 ;
      RECT 0.0 70.0 15.0 88.0 ;
      RECT 33.0 70.0 60.0 88.0 ;
    LAYER M4 ;
      RECT 0.0 0.0 60.0 70.0 ;
      RECT 0.0 88.0 60.0 120.0 ;
      RECT 0.0 70.0 15.0 88.0 ;
      RECT 33.0 70.0 60.0 88.0 ;
    LAYER M5 ;
      RECT 0.0 0.0 60.0 120.0 ;
    LAYER M6 ;
      RECT 0.0 0.0 60.0 120.0 ;
    LAYER M7 ;
      RECT 0.0 0.0 60.0 120.0 ;
    LAYER M8 ;
      RECT 0.0 0.0 60.0 120.0 ;
  END
END tma
END LIBRARY
