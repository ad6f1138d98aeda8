VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 1 ;
    - IO_BOND_pad_a bondpad_70x70 + FIXED ( 0 15000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) ( IO_BOND_pad_a pad ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 70000 50000 ) ( 200000 50000 ) ;
END SPECIALNETS
END DESIGN
