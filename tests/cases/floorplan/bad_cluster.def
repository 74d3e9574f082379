VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pec_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45144 135000 ) ;
ROW ROW_0 asap7sc7p5t 19440 540 N DO 466 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19440 810 FS DO 466 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_wgt0.u_macro fakeram_256x64 + FIXED ( 540 576 ) N ;
    - in_halo INVx1_ASAP7_75t_L + PLACED ( 17820 540 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 30000 540 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 32000 540 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 45102 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 45102 61000 ) N ;
    - scan_out[0] + NET chain_end + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 45102 62000 ) N ;
    - drain_valid[0] + NET drain_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 100000 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - link ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_end ( PIN scan_out[0] ) ( flop_b QN ) ( in_halo A ) + USE SIGNAL ;
END NETS
END DESIGN
