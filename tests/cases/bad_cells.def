VERSION 5.8 ;
DESIGN bad_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - _1234_ NAND2xp5_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - rebuffer18 BUFx3_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - split19 BUFx4_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - TAP_TAPCELL_ROW_0_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
