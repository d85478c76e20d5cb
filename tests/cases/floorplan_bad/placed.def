VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN meerane_bse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 60000 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_update.gen_channel_store\[0\].u_chan_store_lo.u_macro fakeram7_64x256 + FIXED ( 10000 60000 ) N ;
    - u_update.gen_channel_store\[0\].u_chan_store_hi.u_macro fakeram7_64x256 + FIXED ( 50000 60000 ) N ;
    - u_update.u_power_store.u_macro fakeram7_64x256 + FIXED ( 10000 8000 ) FN ;
    - u_est_out.gen_bank\[0\].u_out_bank.u_macro fakeram_256x128 + FIXED ( 90000 10000 ) N ;
    - u_clkdiv.core_reset fakeram7_64x256 + FIXED ( 70000 5000 ) N ;
    - u_regs.status_q DFFHQNx1_ASAP7_75t_R + PLACED ( 9000 8100 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 119900 ) N ;
    - s_ant_tdata[0] + NET s_ant_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 119900 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M8 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 100 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 100 30000 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_regs.status_q CLK ) ;
    - s_ant_tdata[0] ( PIN s_ant_tdata[0] ) ( u_regs.status_q D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - debug_out ( PIN debug_out ) ( u_regs.status_q QN ) ;
END NETS
END DESIGN
