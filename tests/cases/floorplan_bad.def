VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pseq_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3241000 3241000 ) ;
COMPONENTS 3 ;
    - u_macro_flipped RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 400000 400000 ) FS ;
    - u_cell_in_keepout sg13g2_buf_1 + PLACED ( 500000 500000 ) N ;
    - u_cell_outside sg13g2_buf_1 + PLACED ( 1500000 1500000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 3171000 1600000 ) N ;
    - ld_clk + NET ld_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1900000 3136000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER Metal1 RECT ( 360000 359100 ) ( 710000 709100 ) ;
END BLOCKAGES
END DESIGN
