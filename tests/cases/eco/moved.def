# start.def with u_engine.next moved out of region engine, and its net rerouted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
REGIONS 1 ;
    - engine ( 10000 0 ) ( 20000 10000 ) ( 10000 10000 ) ( 20000 20000 ) ;
END REGIONS
COMPONENTS 3 ;
    - u_engine.state_q INVx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - u_engine.next BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - state ( u_engine.state_q Y ) ( u_engine.next A )
      + ROUTED M2 ( 4100 2200 ) ( 12100 * ) ;
END NETS
END DESIGN
