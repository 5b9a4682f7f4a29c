VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 10800 ) ;

COMPONENTS 42 ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 540 2700 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1188 2700 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 1836 2700 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 2484 2700 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 3132 2700 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 4428 2700 ) N ;
    - buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 5076 2700 ) N ;
    - buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 5724 2700 ) N ;
    - buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 6372 2700 ) N ;
    - buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 7020 2700 ) N ;
    - buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 7668 2700 ) N ;
    - buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 8316 2700 ) N ;
    - buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 8964 2700 ) N ;
    - buffer_14 BUFx2_ASAP7_75t_R + PLACED ( 9612 2700 ) N ;
    - buffer_15 BUFx2_ASAP7_75t_R + PLACED ( 10260 2700 ) N ;
    - buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 10908 2700 ) N ;
    - buffer_17 BUFx2_ASAP7_75t_R + PLACED ( 11556 2700 ) N ;
    - buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 12204 2700 ) N ;
    - buffer_19 BUFx2_ASAP7_75t_R + PLACED ( 12852 2700 ) N ;
    - buffer_20 BUFx2_ASAP7_75t_R + PLACED ( 13500 2700 ) N ;
    - buffer_21 BUFx2_ASAP7_75t_R + PLACED ( 14148 2700 ) N ;
    - buffer_22 BUFx2_ASAP7_75t_R + PLACED ( 14796 2700 ) N ;
    - buffer_23 BUFx2_ASAP7_75t_R + PLACED ( 15444 2700 ) N ;
    - buffer_24 BUFx2_ASAP7_75t_R + PLACED ( 16092 2700 ) N ;
    - buffer_25 BUFx2_ASAP7_75t_R + PLACED ( 16740 2700 ) N ;
    - buffer_26 BUFx2_ASAP7_75t_R + PLACED ( 17388 2700 ) N ;
    - buffer_27 BUFx2_ASAP7_75t_R + PLACED ( 18036 2700 ) N ;
    - buffer_28 BUFx2_ASAP7_75t_R + PLACED ( 18684 2700 ) N ;
    - buffer_29 BUFx2_ASAP7_75t_R + PLACED ( 19332 2700 ) N ;
    - buffer_30 BUFx2_ASAP7_75t_R + PLACED ( 19980 2700 ) N ;
    - buffer_31 BUFx2_ASAP7_75t_R + PLACED ( 20628 2700 ) N ;
    - buffer_32 BUFx2_ASAP7_75t_R + PLACED ( 21276 2700 ) N ;
    - buffer_33 BUFx2_ASAP7_75t_R + PLACED ( 21924 2700 ) N ;
    - buffer_34 BUFx2_ASAP7_75t_R + PLACED ( 22572 2700 ) N ;
    - buffer_35 BUFx2_ASAP7_75t_R + PLACED ( 23220 2700 ) N ;
    - buffer_36 BUFx2_ASAP7_75t_R + PLACED ( 23868 2700 ) N ;
    - buffer_37 BUFx2_ASAP7_75t_R + PLACED ( 24516 2700 ) N ;
    - buffer_38 BUFx2_ASAP7_75t_R + PLACED ( 25164 2700 ) N ;
    - buffer_39 BUFx2_ASAP7_75t_R + PLACED ( 25812 2700 ) N ;
    - flop_early DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - flop_late DFFHQNx1_ASAP7_75t_R + PLACED ( 26460 5400 ) N ;
END COMPONENTS

PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 2700 ) N ;
    - d + NET d + DIRECTION INPUT
      + LAYER M3 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 5400 ) N ;
    - q + NET q + DIRECTION OUTPUT
      + LAYER M3 ( -36 -36 ) ( 36 36 ) + PLACED ( 30240 5400 ) N ;
    - q_early + NET q_early + DIRECTION OUTPUT
      + LAYER M3 ( -36 -36 ) ( 36 36 ) + PLACED ( 30240 8100 ) N ;
END PINS

NETS 44 ;
    - core_clk ( PIN core_clk ) ( buffer_0 A ) ( flop_early CLK ) ;
    - clock_0 ( buffer_0 Y ) ( buffer_1 A ) ;
    - clock_1 ( buffer_1 Y ) ( buffer_2 A ) ;
    - clock_2 ( buffer_2 Y ) ( buffer_3 A ) ;
    - clock_3 ( buffer_3 Y ) ( buffer_4 A ) ;
    - clock_4 ( buffer_4 Y ) ( buffer_5 A ) ;
    - clock_5 ( buffer_5 Y ) ( buffer_6 A ) ;
    - clock_6 ( buffer_6 Y ) ( buffer_7 A ) ;
    - clock_7 ( buffer_7 Y ) ( buffer_8 A ) ;
    - clock_8 ( buffer_8 Y ) ( buffer_9 A ) ;
    - clock_9 ( buffer_9 Y ) ( buffer_10 A ) ;
    - clock_10 ( buffer_10 Y ) ( buffer_11 A ) ;
    - clock_11 ( buffer_11 Y ) ( buffer_12 A ) ;
    - clock_12 ( buffer_12 Y ) ( buffer_13 A ) ;
    - clock_13 ( buffer_13 Y ) ( buffer_14 A ) ;
    - clock_14 ( buffer_14 Y ) ( buffer_15 A ) ;
    - clock_15 ( buffer_15 Y ) ( buffer_16 A ) ;
    - clock_16 ( buffer_16 Y ) ( buffer_17 A ) ;
    - clock_17 ( buffer_17 Y ) ( buffer_18 A ) ;
    - clock_18 ( buffer_18 Y ) ( buffer_19 A ) ;
    - clock_19 ( buffer_19 Y ) ( buffer_20 A ) ;
    - clock_20 ( buffer_20 Y ) ( buffer_21 A ) ;
    - clock_21 ( buffer_21 Y ) ( buffer_22 A ) ;
    - clock_22 ( buffer_22 Y ) ( buffer_23 A ) ;
    - clock_23 ( buffer_23 Y ) ( buffer_24 A ) ;
    - clock_24 ( buffer_24 Y ) ( buffer_25 A ) ;
    - clock_25 ( buffer_25 Y ) ( buffer_26 A ) ;
    - clock_26 ( buffer_26 Y ) ( buffer_27 A ) ;
    - clock_27 ( buffer_27 Y ) ( buffer_28 A ) ;
    - clock_28 ( buffer_28 Y ) ( buffer_29 A ) ;
    - clock_29 ( buffer_29 Y ) ( buffer_30 A ) ;
    - clock_30 ( buffer_30 Y ) ( buffer_31 A ) ;
    - clock_31 ( buffer_31 Y ) ( buffer_32 A ) ;
    - clock_32 ( buffer_32 Y ) ( buffer_33 A ) ;
    - clock_33 ( buffer_33 Y ) ( buffer_34 A ) ;
    - clock_34 ( buffer_34 Y ) ( buffer_35 A ) ;
    - clock_35 ( buffer_35 Y ) ( buffer_36 A ) ;
    - clock_36 ( buffer_36 Y ) ( buffer_37 A ) ;
    - clock_37 ( buffer_37 Y ) ( buffer_38 A ) ;
    - clock_38 ( buffer_38 Y ) ( buffer_39 A ) ;
    - clock_39 ( buffer_39 Y ) ( flop_late CLK ) ;
    - d ( PIN d ) ( flop_early D ) ( flop_late D ) ;
    - q ( PIN q ) ( flop_late QN ) ;
    - q_early ( PIN q_early ) ( flop_early QN ) ;
END NETS

END DESIGN
