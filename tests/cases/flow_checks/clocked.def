VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 200000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 270 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 270 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 270 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
- flop_0 sg13g2_sdfrbpq_1 + PLACED ( 20160 26460 ) N ;
- flop_1 sg13g2_sdfrbpq_1 + PLACED ( 44160 26460 ) N ;
- flop_2 sg13g2_sdfrbpq_1 + PLACED ( 68160 26460 ) N ;
- flop_3 sg13g2_sdfrbpq_1 + PLACED ( 92160 26460 ) N ;
- clock_root sg13g2_buf_8 + PLACED ( 20160 41580 ) N ;
- clock_leaf sg13g2_buf_4 + PLACED ( 40320 41580 ) N ;
- clock_late_0 sg13g2_buf_1 + PLACED ( 60480 49140 ) N ;
- clock_late_1 sg13g2_buf_1 + PLACED ( 63360 49140 ) N ;
- clock_late_2 sg13g2_buf_1 + PLACED ( 66240 49140 ) N ;
- clock_late_3 sg13g2_buf_1 + PLACED ( 69120 49140 ) N ;
- clock_late_4 sg13g2_buf_1 + PLACED ( 72000 49140 ) N ;
- clock_late_5 sg13g2_buf_1 + PLACED ( 74880 49140 ) N ;
- clock_late_6 sg13g2_buf_1 + PLACED ( 77760 49140 ) N ;
- clock_late_7 sg13g2_buf_1 + PLACED ( 80640 49140 ) N ;
- hold1 sg13g2_buf_1 + PLACED ( 20160 18900 ) N ;
- hold2 sg13g2_buf_1 + PLACED ( 23040 18900 ) N ;
- hold3 sg13g2_buf_1 + PLACED ( 25920 18900 ) N ;
- hold4 sg13g2_buf_1 + PLACED ( 28800 18900 ) N ;
- hold5 sg13g2_dlygate4sd3_1 + PLACED ( 40320 18900 ) N ;
END COMPONENTS
PINS 5 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 20160 199500 ) N ;
- north_in + NET north_in + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 40320 199500 ) N ;
- south_out + NET south_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 60480 500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 80640 500 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 100800 199500 ) N ;
END PINS
NETS 23 ;
- clk_core ( PIN clk_core ) ( clock_root A ) ;
- clock_trunk ( clock_root X ) ( clock_leaf A ) ( clock_late_0 A ) ;
- clock_early ( clock_leaf X ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ;
- clock_late_net_0 ( clock_late_0 X ) ( clock_late_1 A ) ;
- clock_late_net_1 ( clock_late_1 X ) ( clock_late_2 A ) ;
- clock_late_net_2 ( clock_late_2 X ) ( clock_late_3 A ) ;
- clock_late_net_3 ( clock_late_3 X ) ( clock_late_4 A ) ;
- clock_late_net_4 ( clock_late_4 X ) ( clock_late_5 A ) ;
- clock_late_net_5 ( clock_late_5 X ) ( clock_late_6 A ) ;
- clock_late_net_6 ( clock_late_6 X ) ( clock_late_7 A ) ;
- clock_late ( clock_late_7 X ) ( flop_0 CLK ) ;
- north_in ( PIN north_in ) ( flop_0 D ) ;
- q0 ( flop_0 Q ) ( flop_1 D ) ( hold1 A ) ;
- q1 ( flop_1 Q ) ( flop_2 D ) ;
- q2 ( flop_2 Q ) ( flop_3 D ) ;
- south_out ( PIN south_out ) ( flop_3 Q ) ;
- hold_net_1 ( hold1 X ) ( hold2 A ) ;
- hold_net_2 ( hold2 X ) ( hold3 A ) ;
- hold_net_3 ( hold3 X ) ( hold4 A ) ;
- hold_net_4 ( hold4 X ) ( hold5 A ) ;
- hold_net_5 ( hold5 X ) ( flop_2 SCD ) ;
- scan_en ( PIN scan_en ) ( flop_0 SCE ) ( flop_1 SCE ) ( flop_2 SCE ) ( flop_3 SCE ) ;
- rst_core_n ( PIN rst_core_n ) ( flop_0 RESET_B ) ( flop_1 RESET_B ) ( flop_2 RESET_B ) ( flop_3 RESET_B ) ;
END NETS
END DESIGN
