VERSION 5.8 ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50004 60000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 926 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 59730 FS DO 926 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_lane0 rce_lane + FIXED ( 0 40000 ) N ;
    - u_lane1 rce_lane + FIXED ( 0 0 ) N ;
    - strip0 STRIPCELL + PLACED ( 0 20000 ) N ;
    - strip1 STRIPCELL + PLACED ( 0 22000 ) N ;
END COMPONENTS
END DESIGN
