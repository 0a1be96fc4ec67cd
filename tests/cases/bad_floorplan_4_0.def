# Breaks the rectangle: a die 190 um high, u_dip_bank3 past the core's east edge, pool v0 over pool v1, in_valid on the south edge, clk far from the west edge's middle and scan_out[0] on the east edge below the APB and scan span. Being small, it also misses the utilization target and 23 of the 24 scan chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l4lb_rewrite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 245000 190000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 4500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 4500 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_vip_way0_lo.u_macro fakeram_256x128 + FIXED ( 13080 96670 ) FN ;
    - u_vip_way0_hi.u_macro fakeram_256x64 + FIXED ( 13080 53590 ) FN ;
    - u_vip_way1_lo.u_macro fakeram_256x128 + FIXED ( 49800 96670 ) N ;
    - u_vip_way1_hi.u_macro fakeram_256x64 + FIXED ( 49800 53590 ) N ;
    - u_pool_v1.u_macro fakeram7_64x256 + FIXED ( 87250 133870 ) N ;
    - u_pool_v0.u_macro fakeram7_64x256 + FIXED ( 87250 110000 ) FS ;
    - u_dip_bank0.u_macro fakeram_256x128 + FIXED ( 126500 30500 ) FN ;
    - u_dip_bank1.u_macro fakeram_256x128 + FIXED ( 163220 30500 ) N ;
    - u_dip_bank2.u_macro fakeram_256x128 + FIXED ( 183940 30500 ) FN ;
    - u_dip_bank3.u_macro fakeram_256x128 + FIXED ( 230000 30500 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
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
        + PLACED ( 244958 150000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 244958 50000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
END NETS
END DESIGN
