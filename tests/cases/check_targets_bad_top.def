VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN upr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
COMPONENTS 4 ;
    - u_slice0 upr_slice + FIXED ( 2160 2160 ) N ;
    - u_slice1 upr_slice + FIXED ( 116160 2160 ) FN ;
    - spine_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 110000 ) N ;
    - spine_1 BUFx2_ASAP7_75t_L + PLACED ( 6000 110000 ) N ;
END COMPONENTS
END DESIGN
