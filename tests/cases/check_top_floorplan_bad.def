VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hmu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 816000 510000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 600000 400000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lka0 hmu_link + FIXED ( 300000 300000 ) E ;
    - u_lkb0 hmu_link + FIXED ( 703776 200000 ) N ;
    - buffer_in_notch BUFx2_ASAP7_75t_R + PLACED ( 700000 450000 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100000 200 ) N ;
    - lka0_clk + NET lka0_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 200 300000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 200 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 700000 1080 ) ( * 508920 ) ;
END SPECIALNETS
END DESIGN
