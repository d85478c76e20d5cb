VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meerane_bse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 366 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 366 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_est_out.gen_bank\[0\].u_out_bank.u_macro fakeram_256x128 + FIXED ( 2160 5000 ) N ;
    - u_regs.status_q SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_regs.control_q SDFHx1_ASAP7_75t_L + PLACED ( 4860 2160 ) N ;
    - u_clkdiv.u_bypass AO22x2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_clkdiv.u_bypass_inv INVx1_ASAP7_75t_R + PLACED ( 7020 2160 ) N ;
    - hold101 BUFx2_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
    - rebuffer202 BUFx4_ASAP7_75t_SL + PLACED ( 8100 2160 ) N ;
    - tie_low_1 TIELOx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_SL + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_SL + FIXED ( 2160 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 12960 2160 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 12960 2430 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 9180 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 9720 2160 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 10260 2160 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - FILLER_4 FILLERxp5_ASAP7_75t_R + PLACED ( 11340 2160 ) N ;
    - FILLER_5 FILLERxp5_ASAP7_75t_R + PLACED ( 11610 2160 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 3780 2430 ) FS ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - DECAP_1 DECAPx2_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - DECAP_2 DECAPx4_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - DECAP_3 DECAPx4_ASAP7_75t_SL + PLACED ( 6480 2430 ) FS ;
    - DECAP_4 DECAPx10_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - DECAP_5 DECAPx10_ASAP7_75t_R + PLACED ( 10260 2430 ) FS ;
END COMPONENTS
END DESIGN
