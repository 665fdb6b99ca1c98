VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rule_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 18000 ) ( 20000 18000 ) ;
END SPECIALNETS
NETS 3 ;
    - trunk ( a Y ) ( b A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 ( 1000 10048 ) ( 15000 10048 ) ;
    - far ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED M6 ( 1000 10240 ) ( 15000 10240 ) ;
    - near ( e Y ) ( f A ) + USE SIGNAL
      + ROUTED M6 ( 5000 9984 ) ( 8000 9984 ) ;
END NETS
END DESIGN
