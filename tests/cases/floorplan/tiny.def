VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tma ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
ROW ROW_0 tiny 1200 1200 N DO 288 BY 1 STEP 200 0 ;
ROW ROW_1 tiny 1200 9600 FS DO 288 BY 1 STEP 200 0 ;
ROW ROW_2 tiny 1200 18000 N DO 288 BY 1 STEP 200 0 ;
ROW ROW_3 tiny 1200 26400 FS DO 288 BY 1 STEP 200 0 ;
ROW ROW_4 tiny 1200 34800 N DO 288 BY 1 STEP 200 0 ;
ROW ROW_5 tiny 1200 43200 FS DO 288 BY 1 STEP 200 0 ;
ROW ROW_6 tiny 1200 51600 N DO 288 BY 1 STEP 200 0 ;
ROW ROW_7 tiny 1200 60000 FS DO 288 BY 1 STEP 200 0 ;
ROW ROW_8_west tiny 1200 68400 N DO 69 BY 1 STEP 200 0 ;
ROW ROW_8_east tiny 33000 68400 N DO 129 BY 1 STEP 200 0 ;
ROW ROW_9_west tiny 1200 76800 FS DO 69 BY 1 STEP 200 0 ;
ROW ROW_9_east tiny 33000 76800 FS DO 129 BY 1 STEP 200 0 ;
ROW ROW_10_west tiny 1200 85200 N DO 69 BY 1 STEP 200 0 ;
ROW ROW_10_east tiny 33000 85200 N DO 129 BY 1 STEP 200 0 ;
ROW ROW_11 tiny 1200 93600 FS DO 288 BY 1 STEP 200 0 ;
ROW ROW_12 tiny 1200 102000 N DO 288 BY 1 STEP 200 0 ;
ROW ROW_13 tiny 1200 110400 FS DO 288 BY 1 STEP 200 0 ;
COMPONENTS 38 ;
    - load_0 LOAD_TINY + PLACED ( 1200 1200 ) N ;
    - load_1 LOAD_TINY + PLACED ( 21200 1200 ) N ;
    - load_2 LOAD_TINY + PLACED ( 1200 9600 ) FS ;
    - load_3 LOAD_TINY + PLACED ( 21200 9600 ) FS ;
    - load_4 LOAD_TINY + PLACED ( 1200 18000 ) N ;
    - load_5 LOAD_TINY + PLACED ( 21200 18000 ) N ;
    - load_6 LOAD_TINY + PLACED ( 1200 26400 ) FS ;
    - load_7 LOAD_TINY + PLACED ( 21200 26400 ) FS ;
    - load_8 LOAD_TINY + PLACED ( 1200 34800 ) N ;
    - load_9 LOAD_TINY + PLACED ( 21200 34800 ) N ;
    - load_10 LOAD_TINY + PLACED ( 1200 43200 ) FS ;
    - load_11 LOAD_TINY + PLACED ( 21200 43200 ) FS ;
    - load_12 LOAD_TINY + PLACED ( 1200 51600 ) N ;
    - load_13 LOAD_TINY + PLACED ( 21200 51600 ) N ;
    - load_14 LOAD_TINY + PLACED ( 1200 93600 ) FS ;
    - load_15 LOAD_TINY + PLACED ( 21200 93600 ) FS ;
    - load_16 LOAD_TINY + PLACED ( 1200 102000 ) N ;
    - load_17 LOAD_TINY + PLACED ( 21200 102000 ) N ;
    - load_18 LOAD_TINY + PLACED ( 1200 110400 ) FS ;
    - load_19 LOAD_TINY + PLACED ( 21200 110400 ) FS ;
    - load_20 LOAD_TINY + PLACED ( 1200 60000 ) FS ;
    - chain_0.flop SDFHx1_ASAP7_75t_R + PLACED ( 42000 93600 ) FS ;
    - chain_1.flop SDFHx1_ASAP7_75t_R + PLACED ( 43200 93600 ) FS ;
    - chain_2.flop SDFHx1_ASAP7_75t_R + PLACED ( 44400 93600 ) FS ;
    - chain_3.flop SDFHx1_ASAP7_75t_R + PLACED ( 45600 93600 ) FS ;
    - chain_4.flop SDFHx1_ASAP7_75t_R + PLACED ( 46800 93600 ) FS ;
    - chain_5.flop SDFHx1_ASAP7_75t_R + PLACED ( 48000 93600 ) FS ;
    - chain_6.flop SDFHx1_ASAP7_75t_R + PLACED ( 49200 93600 ) FS ;
    - chain_7.flop SDFHx1_ASAP7_75t_R + PLACED ( 50400 93600 ) FS ;
    - chain_8.flop SDFHx1_ASAP7_75t_R + PLACED ( 42000 102000 ) N ;
    - chain_9.flop SDFHx1_ASAP7_75t_R + PLACED ( 43200 102000 ) N ;
    - chain_10.flop SDFHx1_ASAP7_75t_R + PLACED ( 44400 102000 ) N ;
    - chain_11.flop SDFHx1_ASAP7_75t_R + PLACED ( 45600 102000 ) N ;
    - chain_12.flop SDFHx1_ASAP7_75t_R + PLACED ( 46800 102000 ) N ;
    - chain_13.flop SDFHx1_ASAP7_75t_R + PLACED ( 48000 102000 ) N ;
    - chain_14.flop SDFHx1_ASAP7_75t_R + PLACED ( 49200 102000 ) N ;
    - chain_15.flop SDFHx1_ASAP7_75t_R + PLACED ( 50400 102000 ) N ;
    - u_drain.u_merge_buffer.g_lane\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 43200 9600 ) N ;
END COMPONENTS
PINS 38 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 30000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 48 )
        + PLACED ( 28992 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 31008 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 12960 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 31968 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 13920 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 32928 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 14880 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 33888 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 15840 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 34848 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 16800 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 35808 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 17760 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 36768 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 18720 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 37728 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 19680 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 38688 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 20640 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 39648 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 21600 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 40608 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 22560 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 41568 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 23520 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 42528 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 24480 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 43488 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 25440 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 44448 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 26400 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 45408 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 6000 120000 ) S ;
    - dsp_valid + NET dsp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 48 )
        + PLACED ( 20016 120000 ) S ;
    - trf_wr_valid + NET trf_wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 48 12 )
        + PLACED ( 0 60000 ) N ;
    - l1_req_valid + NET l1_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 0 12 )
        + PLACED ( 60000 60000 ) N ;
END PINS
BLOCKAGES 9 ;
    - LAYER M8 RECT ( 0 76084 ) ( 33000 77684 ) ;
    - LAYER M1 RECT ( 15000 69000 ) ( 33000 87000 ) ;
    - LAYER M2 RECT ( 15000 69000 ) ( 33000 87000 ) ;
    - LAYER M3 RECT ( 15000 69000 ) ( 33000 87000 ) ;
    - LAYER M4 RECT ( 15000 69000 ) ( 33000 87000 ) ;
    - LAYER M5 RECT ( 15000 76084 ) ( 33000 77684 ) ;
    - LAYER M6 RECT ( 15000 76084 ) ( 33000 77684 ) ;
    - LAYER M7 RECT ( 15000 76084 ) ( 33000 77684 ) ;
    - PLACEMENT RECT ( 15000 69000 ) ( 33000 87000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1200 1200 ) ( 58800 1200 )
      NEW M8 1600 + SHAPE STRIPE ( 10000 1200 ) ( 10000 70000 )
      NEW M9 1600 + SHAPE STRIPE ( 1200 60000 ) ( 58800 60000 ) ;
END SPECIALNETS
NETS 38 ;
    - clk ( PIN clk ) ( chain_0.flop CLK ) ( chain_1.flop CLK ) ( chain_2.flop CLK ) ( chain_3.flop CLK ) ( chain_4.flop CLK ) ( chain_5.flop CLK ) ( chain_6.flop CLK ) ( chain_7.flop CLK ) ( chain_8.flop CLK ) ( chain_9.flop CLK ) ( chain_10.flop CLK ) ( chain_11.flop CLK ) ( chain_12.flop CLK ) ( chain_13.flop CLK ) ( chain_14.flop CLK ) ( chain_15.flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_0.flop SE ) ( chain_1.flop SE ) ( chain_2.flop SE ) ( chain_3.flop SE ) ( chain_4.flop SE ) ( chain_5.flop SE ) ( chain_6.flop SE ) ( chain_7.flop SE ) ( chain_8.flop SE ) ( chain_9.flop SE ) ( chain_10.flop SE ) ( chain_11.flop SE ) ( chain_12.flop SE ) ( chain_13.flop SE ) ( chain_14.flop SE ) ( chain_15.flop SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( chain_0.flop SI ) + USE SIGNAL ;
    - scan_out\[0\] ( chain_0.flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( chain_1.flop SI ) + USE SIGNAL ;
    - scan_out\[1\] ( chain_1.flop QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( chain_2.flop SI ) + USE SIGNAL ;
    - scan_out\[2\] ( chain_2.flop QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( chain_3.flop SI ) + USE SIGNAL ;
    - scan_out\[3\] ( chain_3.flop QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( chain_4.flop SI ) + USE SIGNAL ;
    - scan_out\[4\] ( chain_4.flop QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( chain_5.flop SI ) + USE SIGNAL ;
    - scan_out\[5\] ( chain_5.flop QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( chain_6.flop SI ) + USE SIGNAL ;
    - scan_out\[6\] ( chain_6.flop QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( chain_7.flop SI ) + USE SIGNAL ;
    - scan_out\[7\] ( chain_7.flop QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in\[8\] ( PIN scan_in[8] ) ( chain_8.flop SI ) + USE SIGNAL ;
    - scan_out\[8\] ( chain_8.flop QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in\[9\] ( PIN scan_in[9] ) ( chain_9.flop SI ) + USE SIGNAL ;
    - scan_out\[9\] ( chain_9.flop QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in\[10\] ( PIN scan_in[10] ) ( chain_10.flop SI ) + USE SIGNAL ;
    - scan_out\[10\] ( chain_10.flop QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in\[11\] ( PIN scan_in[11] ) ( chain_11.flop SI ) + USE SIGNAL ;
    - scan_out\[11\] ( chain_11.flop QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in\[12\] ( PIN scan_in[12] ) ( chain_12.flop SI ) + USE SIGNAL ;
    - scan_out\[12\] ( chain_12.flop QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in\[13\] ( PIN scan_in[13] ) ( chain_13.flop SI ) + USE SIGNAL ;
    - scan_out\[13\] ( chain_13.flop QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in\[14\] ( PIN scan_in[14] ) ( chain_14.flop SI ) + USE SIGNAL ;
    - scan_out\[14\] ( chain_14.flop QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in\[15\] ( PIN scan_in[15] ) ( chain_15.flop SI ) + USE SIGNAL ;
    - scan_out\[15\] ( chain_15.flop QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - dsp_valid ( PIN dsp_valid ) + USE SIGNAL ;
    - trf_wr_valid ( PIN trf_wr_valid ) + USE SIGNAL ;
    - l1_req_valid ( PIN l1_req_valid ) + USE SIGNAL ;
END NETS
END DESIGN
