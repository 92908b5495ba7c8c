VERSION 5.8 ;
DESIGN bad_hold ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( hold1 A ) ( r1 QN ) ;
END NETS
END DESIGN
