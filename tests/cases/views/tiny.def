VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tma ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -59000 ) ( 800 59000 )
        + FIXED ( 10800 60000 ) N
      + PORT
        + LAYER M9 ( -800 -59000 ) ( 800 59000 )
        + FIXED ( 32400 60000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -59000 ) ( 800 59000 )
        + FIXED ( 21600 60000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
    - trf_wr_valid + NET trf_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4140 ) N ;
    - trf_rd_data[0] + NET trf_rd_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 60032 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4496 119965 ) N ;
    - l1_req_valid + NET l1_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 59965 100032 ) N ;
    - l1_rsp_valid + NET l1_rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 59958 90012 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M1 RECT ( 15000 70000 ) ( 33000 88000 ) ;
    - LAYER M2 RECT ( 15000 70000 ) ( 33000 88000 ) ;
    - LAYER M3 RECT ( 15000 70000 ) ( 33000 88000 ) ;
    - LAYER M4 RECT ( 15000 70000 ) ( 33000 88000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 60000 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 10800 1000 ) ( 10800 119000 )
      NEW M9 1600 + SHAPE STRIPE ( 32400 1000 ) ( 32400 119000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 21600 1000 ) ( 21600 119000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
