VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tma ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -59000 ) ( 800 59000 )
        + FIXED ( 10800 60000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29052 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 30976 35 ) N ;
    - trf_wr_valid + NET trf_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4140 ) N ;
    - trf_rd_valid + NET trf_rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 60032 ) N ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4496 119965 ) N ;
    - dsp_ready + NET dsp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4812 119958 ) N ;
    - l1_req_valid + NET l1_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 59965 100032 ) N ;
    - l1_req_store + NET l1_req_store + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 59958 90012 ) N ;
    - l1_rsp_valid + NET l1_rsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 59965 20032 ) N ;
    - l1_rsp_slot[0] + NET l1_rsp_slot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 59958 10044 ) N ;
END PINS
END DESIGN
