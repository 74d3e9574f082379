VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pec_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45144 135000 ) ;
ROW ROW_0 asap7sc7p5t 19440 540 N DO 466 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19440 810 FS DO 466 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - u_wgt0.u_macro fakeram_256x64 + FIXED ( 540 576 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L ;
    - flop_1 SDFHx1_ASAP7_75t_L ;
    - flop_2 SDFHx1_ASAP7_75t_L ;
    - flop_3 SDFHx1_ASAP7_75t_L ;
    - flop_4 SDFHx1_ASAP7_75t_L ;
    - flop_5 SDFHx1_ASAP7_75t_L ;
    - flop_6 SDFHx1_ASAP7_75t_L ;
    - flop_7 SDFHx1_ASAP7_75t_L ;
    - flop_8 SDFHx1_ASAP7_75t_L ;
    - flop_9 SDFHx1_ASAP7_75t_L ;
    - flop_10 SDFHx1_ASAP7_75t_L ;
    - flop_11 SDFHx1_ASAP7_75t_L ;
    - flop_12 SDFHx1_ASAP7_75t_L ;
    - flop_13 SDFHx1_ASAP7_75t_L ;
    - flop_14 SDFHx1_ASAP7_75t_L ;
    - flop_15 SDFHx1_ASAP7_75t_L ;
    - flop_16 SDFHx1_ASAP7_75t_L ;
    - flop_17 SDFHx1_ASAP7_75t_L ;
    - flop_18 SDFHx1_ASAP7_75t_L ;
    - flop_19 SDFHx1_ASAP7_75t_L ;
    - flop_20 SDFHx1_ASAP7_75t_L ;
    - flop_21 SDFHx1_ASAP7_75t_L ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 19440 540 ) ( 23760 1080 ) ;
END BLOCKAGES
END DESIGN
