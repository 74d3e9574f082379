VERSION 5.8 ;
DESIGN pec_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - mystery7 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
