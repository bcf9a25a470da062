VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO BUFx2_T
  CLASS CORE ;
  SIZE 0.5 BY 0.5 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_T

MACRO BUFx4_T
  CLASS CORE ;
  SIZE 1.0 BY 0.5 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_T

MACRO AND2x2_T
  CLASS CORE ;
  SIZE 0.75 BY 0.5 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_T

MACRO AND2x4_T
  CLASS CORE ;
  SIZE 1.0 BY 0.5 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x4_T

MACRO SDFHx1_T
  CLASS CORE ;
  SIZE 2.0 BY 0.5 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_T

MACRO TAPCELL_T
  CLASS CORE WELLTAP ;
  SIZE 0.25 BY 0.5 ;
END TAPCELL_T

MACRO FILLER_T
  CLASS CORE SPACER ;
  SIZE 0.25 BY 0.5 ;
END FILLER_T
