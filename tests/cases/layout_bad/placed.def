# Placed layout that breaks every rule of the layout check once:
# u_sta0 sits mirrored at the south edge and the other eleven SRAMs are missing, a NAND lies inside its halo,
# enq_valid is on the west edge and scan_in[0] on TopMetal2, Metal2 tracks step 0.42 um across,
# flop_a was never swapped and flop_b's scan enable comes from test_mode.
# The buffer of dep_valid was moved 150 um from its pin and left unfixed, and the flops behind dep_valid and
# dep_credit sit 300 and 500 um from the south edge. enq_valid and test_mode have no buffer.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2020320 1022600 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4167 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1007580 FS DO 4167 BY 1 STEP 480 0 ;
TRACKS X 0 DO 4208 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 2434 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 4809 STEP 420 LAYER Metal2 ;
TRACKS Y 0 DO 2434 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 4208 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 2434 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 4208 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 2434 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 4208 STEP 480 LAYER Metal5 ;
TRACKS Y 0 DO 2434 STEP 420 LAYER Metal5 ;
COMPONENTS 8 ;
    - u_sta0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 200160 11340 ) FS ;
    - flop_a sg13g2_dfrbpq_1 + PLACED ( 600000 400680 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 700000 400680 ) N ;
    - nand_a sg13g2_nand2_1 + PLACED ( 500160 204120 ) N ;
    - buffer_far sg13g2_buf_2 + PLACED ( 1400160 151200 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 1380000 298620 ) N ;
    - buffer_in sg13g2_buf_2 + FIXED ( 1409280 11340 ) N ;
    - flop_d sg13g2_sdfrbpq_1 + PLACED ( 1600320 499800 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 500220 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 600180 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 700140 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 1000 720300 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 740040 ) N ;
    - dep_valid + NET dep_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 1400400 0 ) N ;
    - dep_credit + NET dep_credit + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + PLACED ( 1410480 0 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - enq_valid ( PIN enq_valid ) ( nand_a A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_b SCD ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( flop_b SCE ) + USE SIGNAL ;
    - dep_valid ( PIN dep_valid ) ( buffer_far X ) + USE SIGNAL ;
    - dep_valid_q ( flop_c Q ) ( buffer_far A ) + USE SIGNAL ;
    - dep_credit ( PIN dep_credit ) ( buffer_in A ) + USE SIGNAL ;
    - dep_credit_in ( buffer_in X ) ( flop_d D ) + USE SIGNAL ;
    - dep_credit_count ( flop_d Q ) ( flop_c D ) + USE SIGNAL ;
END NETS
END DESIGN
