VERSION 5.8 ;
DESIGN tma ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
ROW ROW_0 core 1000 1000 N DO 360 BY 1 STEP 50 0 ;
ROW ROW_1 core 1000 1500 FS DO 360 BY 1 STEP 50 0 ;
COMPONENTS 4 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_T + FIXED ( 1000 1000 ) N ;
    - u_reg SDFHx1_T + PLACED ( 2000 1000 ) N ;
    - _10_ AND2x2_T + PLACED ( 5000 1000 ) N ;
    - _11_ BUFx2_T + PLACED ( 7000 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_reg SE ) + USE SIGNAL ;
    - d ( PIN d ) ( _11_ A ) + USE SIGNAL ;
    - _1_ ( _11_ Y ) ( _10_ A ) ( _10_ B ) + USE SIGNAL ;
    - _2_ ( _10_ Y ) ( u_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
