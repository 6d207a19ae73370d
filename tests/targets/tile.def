# Test input of scripts/check_targets.py, written for tests/test_check_targets.py and not made by the flow.
# A 5.4 x 2.7 um core holds 30 flops and 10 inverters (9.185 um2, 63.0%), two taps, a decap and a filler.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bfc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 4860 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 44 ;
    - u_front.key_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_front.key_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_front.key_reg\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_front.key_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_front.key_reg\[4\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_front.key_reg\[5\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_front.key_reg\[6\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - u_front.key_reg\[7\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - u_front.key_reg\[8\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - u_front.key_reg\[9\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - u_front.key_reg\[10\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_front.key_reg\[11\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - u_front.key_reg\[12\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - u_front.key_reg\[13\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - u_front.key_reg\[14\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - u_front.key_reg\[15\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_front.key_reg\[16\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
    - u_front.key_reg\[17\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
    - u_front.key_reg\[18\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1890 ) FS ;
    - u_front.key_reg\[19\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1890 ) FS ;
    - u_front.key_reg\[20\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_front.key_reg\[21\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_front.key_reg\[22\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_front.key_reg\[23\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_front.key_reg\[24\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_front.key_reg\[25\] DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_front.key_reg\[26\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - u_front.key_reg\[27\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - u_front.key_reg\[28\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - u_front.key_reg\[29\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - u_front.key_inv\[0\] INVx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - u_front.key_inv\[1\] INVx1_ASAP7_75t_R + PLACED ( 1242 2700 ) N ;
    - u_front.key_inv\[2\] INVx1_ASAP7_75t_R + PLACED ( 1404 2700 ) N ;
    - u_front.key_inv\[3\] INVx1_ASAP7_75t_R + PLACED ( 1566 2700 ) N ;
    - u_front.key_inv\[4\] INVx1_ASAP7_75t_R + PLACED ( 1728 2700 ) N ;
    - u_front.key_inv\[5\] INVx1_ASAP7_75t_R + PLACED ( 1890 2700 ) N ;
    - u_front.key_inv\[6\] INVx1_ASAP7_75t_R + PLACED ( 2052 2700 ) N ;
    - u_front.key_inv\[7\] INVx1_ASAP7_75t_R + PLACED ( 2214 2700 ) N ;
    - u_front.key_inv\[8\] INVx1_ASAP7_75t_R + PLACED ( 2376 2700 ) N ;
    - u_front.key_inv\[9\] INVx1_ASAP7_75t_R + PLACED ( 2538 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 6372 2970 ) FS ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1404 3240 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
