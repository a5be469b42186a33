VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132480 200000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 234 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 234 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 234 BY 1 STEP 480 0 ;
COMPONENTS 230 ;
- flop_0_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
- flop_0_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) N ;
- flop_0_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 11340 ) N ;
- flop_0_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) N ;
- flop_0_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 11340 ) N ;
- flop_1_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) N ;
- flop_1_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) N ;
- flop_1_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 15120 ) N ;
- flop_1_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 15120 ) N ;
- flop_1_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 15120 ) N ;
- flop_2_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 18900 ) N ;
- flop_2_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 18900 ) N ;
- flop_2_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 18900 ) N ;
- flop_2_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 18900 ) N ;
- flop_2_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 18900 ) N ;
- flop_3_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 22680 ) N ;
- flop_3_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 22680 ) N ;
- flop_3_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 22680 ) N ;
- flop_3_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 22680 ) N ;
- flop_3_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 22680 ) N ;
- flop_4_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 26460 ) N ;
- flop_4_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 26460 ) N ;
- flop_4_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 26460 ) N ;
- flop_4_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 26460 ) N ;
- flop_4_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 26460 ) N ;
- flop_5_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 30240 ) N ;
- flop_5_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 30240 ) N ;
- flop_5_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 30240 ) N ;
- flop_5_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 30240 ) N ;
- flop_5_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 30240 ) N ;
- flop_6_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 34020 ) N ;
- flop_6_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 34020 ) N ;
- flop_6_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 34020 ) N ;
- flop_6_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 34020 ) N ;
- flop_6_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 34020 ) N ;
- flop_7_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 37800 ) N ;
- flop_7_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 37800 ) N ;
- flop_7_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 37800 ) N ;
- flop_7_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 37800 ) N ;
- flop_7_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 37800 ) N ;
- flop_8_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 41580 ) N ;
- flop_8_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 41580 ) N ;
- flop_8_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 41580 ) N ;
- flop_8_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 41580 ) N ;
- flop_8_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 41580 ) N ;
- flop_9_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 45360 ) N ;
- flop_9_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 45360 ) N ;
- flop_9_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 45360 ) N ;
- flop_9_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 45360 ) N ;
- flop_9_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 45360 ) N ;
- flop_10_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 49140 ) N ;
- flop_10_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 49140 ) N ;
- flop_10_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 49140 ) N ;
- flop_10_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 49140 ) N ;
- flop_10_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 49140 ) N ;
- flop_11_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 52920 ) N ;
- flop_11_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 52920 ) N ;
- flop_11_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 52920 ) N ;
- flop_11_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 52920 ) N ;
- flop_11_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 52920 ) N ;
- flop_12_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 56700 ) N ;
- flop_12_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 56700 ) N ;
- flop_12_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 56700 ) N ;
- flop_12_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 56700 ) N ;
- flop_12_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 56700 ) N ;
- flop_13_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 60480 ) N ;
- flop_13_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 60480 ) N ;
- flop_13_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 60480 ) N ;
- flop_13_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 60480 ) N ;
- flop_13_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 60480 ) N ;
- flop_14_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 64260 ) N ;
- flop_14_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 64260 ) N ;
- flop_14_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 64260 ) N ;
- flop_14_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 64260 ) N ;
- flop_14_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 64260 ) N ;
- flop_15_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 68040 ) N ;
- flop_15_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 68040 ) N ;
- flop_15_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 68040 ) N ;
- flop_15_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 68040 ) N ;
- flop_15_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 68040 ) N ;
- flop_16_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 71820 ) N ;
- flop_16_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 71820 ) N ;
- flop_16_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 71820 ) N ;
- flop_16_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 71820 ) N ;
- flop_16_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 71820 ) N ;
- flop_17_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 75600 ) N ;
- flop_17_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 75600 ) N ;
- flop_17_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 75600 ) N ;
- flop_17_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 75600 ) N ;
- flop_17_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 75600 ) N ;
- flop_18_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 79380 ) N ;
- flop_18_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 79380 ) N ;
- flop_18_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 79380 ) N ;
- flop_18_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 79380 ) N ;
- flop_18_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 79380 ) N ;
- flop_19_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 83160 ) N ;
- flop_19_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 83160 ) N ;
- flop_19_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 83160 ) N ;
- flop_19_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 83160 ) N ;
- flop_19_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 83160 ) N ;
- flop_20_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 86940 ) N ;
- flop_20_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 86940 ) N ;
- flop_20_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 86940 ) N ;
- flop_20_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 86940 ) N ;
- flop_20_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 86940 ) N ;
- flop_21_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 90720 ) N ;
- flop_21_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 90720 ) N ;
- flop_21_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 90720 ) N ;
- flop_21_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 90720 ) N ;
- flop_21_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 90720 ) N ;
- flop_22_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 94500 ) N ;
- flop_22_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 94500 ) N ;
- flop_22_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 94500 ) N ;
- flop_22_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 94500 ) N ;
- flop_22_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 94500 ) N ;
- flop_23_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 98280 ) N ;
- flop_23_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 98280 ) N ;
- flop_23_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 98280 ) N ;
- flop_23_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 98280 ) N ;
- flop_23_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 98280 ) N ;
- flop_24_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 102060 ) N ;
- flop_24_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 102060 ) N ;
- flop_24_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 102060 ) N ;
- flop_24_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 102060 ) N ;
- flop_24_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 102060 ) N ;
- flop_25_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 105840 ) N ;
- flop_25_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 105840 ) N ;
- flop_25_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 105840 ) N ;
- flop_25_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 105840 ) N ;
- flop_25_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 105840 ) N ;
- flop_26_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 109620 ) N ;
- flop_26_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 109620 ) N ;
- flop_26_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 109620 ) N ;
- flop_26_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 109620 ) N ;
- flop_26_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 109620 ) N ;
- flop_27_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 113400 ) N ;
- flop_27_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 113400 ) N ;
- flop_27_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 113400 ) N ;
- flop_27_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 113400 ) N ;
- flop_27_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 113400 ) N ;
- flop_28_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 117180 ) N ;
- flop_28_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 117180 ) N ;
- flop_28_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 117180 ) N ;
- flop_28_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 117180 ) N ;
- flop_28_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 117180 ) N ;
- flop_29_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 120960 ) N ;
- flop_29_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 120960 ) N ;
- flop_29_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 120960 ) N ;
- flop_29_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 120960 ) N ;
- flop_29_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 120960 ) N ;
- flop_30_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 124740 ) N ;
- flop_30_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 124740 ) N ;
- flop_30_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 124740 ) N ;
- flop_30_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 124740 ) N ;
- flop_30_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 124740 ) N ;
- flop_31_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 128520 ) N ;
- flop_31_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 128520 ) N ;
- flop_31_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 128520 ) N ;
- flop_31_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 128520 ) N ;
- flop_31_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 128520 ) N ;
- flop_32_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 132300 ) N ;
- flop_32_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 132300 ) N ;
- flop_32_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 132300 ) N ;
- flop_32_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 132300 ) N ;
- flop_32_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 132300 ) N ;
- flop_33_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 136080 ) N ;
- flop_33_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 136080 ) N ;
- flop_33_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 136080 ) N ;
- flop_33_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 136080 ) N ;
- flop_33_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 136080 ) N ;
- flop_34_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 139860 ) N ;
- flop_34_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 139860 ) N ;
- flop_34_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 139860 ) N ;
- flop_34_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 139860 ) N ;
- flop_34_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 139860 ) N ;
- flop_35_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 143640 ) N ;
- flop_35_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 143640 ) N ;
- flop_35_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 143640 ) N ;
- flop_35_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 143640 ) N ;
- flop_35_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 143640 ) N ;
- flop_36_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 147420 ) N ;
- flop_36_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 147420 ) N ;
- flop_36_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 147420 ) N ;
- flop_36_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 147420 ) N ;
- flop_36_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 147420 ) N ;
- flop_37_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 151200 ) N ;
- flop_37_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 151200 ) N ;
- flop_37_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 151200 ) N ;
- flop_37_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 151200 ) N ;
- flop_37_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 151200 ) N ;
- flop_38_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 154980 ) N ;
- flop_38_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 154980 ) N ;
- flop_38_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 154980 ) N ;
- flop_38_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 154980 ) N ;
- flop_38_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 154980 ) N ;
- flop_39_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 158760 ) N ;
- flop_39_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 158760 ) N ;
- flop_39_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 158760 ) N ;
- flop_39_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 158760 ) N ;
- flop_39_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 158760 ) N ;
- flop_40_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 162540 ) N ;
- flop_40_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 162540 ) N ;
- flop_40_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 162540 ) N ;
- flop_40_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 162540 ) N ;
- flop_40_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 162540 ) N ;
- flop_41_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 166320 ) N ;
- flop_41_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 166320 ) N ;
- flop_41_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 166320 ) N ;
- flop_41_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 166320 ) N ;
- flop_41_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 166320 ) N ;
- flop_42_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 170100 ) N ;
- flop_42_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 170100 ) N ;
- flop_42_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 170100 ) N ;
- flop_42_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 170100 ) N ;
- flop_42_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 170100 ) N ;
- flop_43_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 173880 ) N ;
- flop_43_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 173880 ) N ;
- flop_43_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 173880 ) N ;
- flop_43_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 173880 ) N ;
- flop_43_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 173880 ) N ;
- flop_44_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 177660 ) N ;
- flop_44_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 177660 ) N ;
- flop_44_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 177660 ) N ;
- flop_44_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 177660 ) N ;
- flop_44_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 177660 ) N ;
- flop_45_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 181440 ) N ;
- flop_45_1 sg13g2_sdfrbpq_1 + PLACED ( 26880 181440 ) N ;
- flop_45_2 sg13g2_sdfrbpq_1 + PLACED ( 43680 181440 ) N ;
- flop_45_3 sg13g2_sdfrbpq_1 + PLACED ( 60480 181440 ) N ;
- flop_45_4 sg13g2_sdfrbpq_1 + PLACED ( 77280 181440 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
