VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rce_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_clocks.u_cg_sample.u_icg ICGx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_input.sample_q DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_sum.term SDFHx1_ASAP7_75t_R + PLACED ( 8000 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - in_sample[0] + NET in_sample[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 )
      + PLACED ( 6000 10000 ) S ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 )
      + PLACED ( 20000 5000 ) W ;
    - lclk + NET lclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 200 12 )
      + PLACED ( 0 5000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 )
      + PLACED ( 10000 10000 ) S ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 200 )
      + PLACED ( 12000 10000 ) S ;
END PINS
NETS 2 ;
    - scan_en ( PIN scan_en ) ;
    - lclk ( PIN lclk ) ( u_clocks.u_cg_sample.u_icg CLK ) ;
END NETS
END DESIGN
