VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l4lb_rewrite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 8000 1080 ) FN ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 2160 ) FS ;
    - logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - logic_1 INVx2_ASAP7_75t_R + PLACED ( 4500 1080 ) N ;
    - fast_0 AO21x1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - fast_1 OA21x2_ASAP7_75t_SL + PLACED ( 5500 1080 ) N ;
    - fast_2 BUFx4_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - fast_3 NOR2x1_ASAP7_75t_SL + PLACED ( 6500 1080 ) N ;
END COMPONENTS
END DESIGN
