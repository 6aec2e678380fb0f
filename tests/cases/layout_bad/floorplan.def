# Floorplan with far too little in its core: the utilization is about 0.08, not 0.60.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shaper ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2020320 1022600 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4167 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1007580 FS DO 4167 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_sta0.u_mem RM_IHPSG13_1P_512x64_c2_bm_bist ;
    - flop_a sg13g2_dfrbpq_1 ;
    - nand_a sg13g2_nand2_1 ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( flop_a CLK ) + USE SIGNAL ;
END NETS
END DESIGN
