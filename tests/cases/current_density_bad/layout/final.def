VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 20000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 10000 ) TopVia2EWNS ;
END SPECIALNETS
END DESIGN
