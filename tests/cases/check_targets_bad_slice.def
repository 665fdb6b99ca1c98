VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - mid_0 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
END COMPONENTS
END DESIGN
