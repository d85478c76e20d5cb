VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meerane_bse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 0 ) ( 240000 120000 ) ( 120000 120000 ) ( 120000 200000 ) ( 0 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4364 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_regs.status_q SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
END COMPONENTS
END DESIGN
