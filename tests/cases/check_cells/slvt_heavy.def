VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 540 810 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - u_nand_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 810 ) FS ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 2700 540 ) N ;
    - u_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 2700 810 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_L + PLACED ( 3240 810 ) FS ;
    - u_aoi_0 AOI22xp5_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
END COMPONENTS
END DESIGN
