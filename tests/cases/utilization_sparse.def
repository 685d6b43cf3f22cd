VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 15120 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 18900 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 22680 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 26460 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 9600 30240 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 9600 34020 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 9600 37800 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 9600 41580 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 9600 45360 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 9600 49140 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 9600 52920 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 9600 56700 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 9600 60480 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 9600 64260 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 9600 68040 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 9600 71820 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 9600 75600 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 9600 79380 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 9600 83160 FS DO 166 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- buffer sg13g2_buf_4 + PLACED ( 9600 11340 ) N ;
- flop sg13g2_dfrbpq_1 + PLACED ( 14400 11340 ) N ;
- filler sg13g2_fill_8 + PLACED ( 28800 11340 ) N ;
END COMPONENTS
END DESIGN
