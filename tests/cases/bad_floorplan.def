VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l4lb_rewrite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 240000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 200070 N DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_dip_bank0.u_macro fakeram_256x128 + FIXED ( 150000 130000 ) N ;
    - u_vip_way0_lo.u_macro fakeram_256x128 + FIXED ( 13080 152688 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 200000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M9 1600 + SHAPE STRIPE ( 200000 1080 ) ( 200000 238920 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
