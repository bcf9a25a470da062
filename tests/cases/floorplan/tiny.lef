VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MANUFACTURINGGRID 0.001 ;

LAYER M1
  TYPE ROUTING ;
END M1
LAYER M2
  TYPE ROUTING ;
END M2
LAYER M3
  TYPE ROUTING ;
END M3
LAYER M4
  TYPE ROUTING ;
END M4
LAYER M5
  TYPE ROUTING ;
END M5
LAYER M6
  TYPE ROUTING ;
END M6
LAYER M7
  TYPE ROUTING ;
END M7
LAYER M8
  TYPE ROUTING ;
END M8
LAYER M9
  TYPE ROUTING ;
END M9

SITE tiny
  CLASS CORE ;
  SIZE 0.2 BY 8.4 ;
END tiny

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.2 BY 8.4 ;
  SITE tiny ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.6 BY 8.4 ;
  SITE tiny ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_R

MACRO LOAD_TINY
  CLASS CORE ;
  SIZE 20.0 BY 8.4 ;
  SITE tiny ;
END LOAD_TINY

MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.36 BY 28.0 ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.096 0.024 0.120 ;
    END
  END rd_out[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.000 0.024 14.024 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 8.360 1.100 ;
    END
  END VDD
END fakeregfile_64x64

END LIBRARY
