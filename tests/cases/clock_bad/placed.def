VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 26 ;
    - near_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - near_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 10260 ) N ;
    - split BUFx4_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - lite_source BUFx4_ASAP7_75t_R + PLACED ( 6000 10260 ) N ;
    - lite_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 10260 ) N ;
    - chain_0 BUFx2_ASAP7_75t_R + PLACED ( 10000 20250 ) N ;
    - chain_1 BUFx2_ASAP7_75t_R + PLACED ( 19000 30240 ) N ;
    - chain_2 BUFx2_ASAP7_75t_R + PLACED ( 28000 20250 ) N ;
    - chain_3 BUFx2_ASAP7_75t_R + PLACED ( 37000 30240 ) N ;
    - chain_4 BUFx2_ASAP7_75t_R + PLACED ( 46000 20250 ) N ;
    - chain_5 BUFx2_ASAP7_75t_R + PLACED ( 55000 30240 ) N ;
    - chain_6 BUFx2_ASAP7_75t_R + PLACED ( 64000 20250 ) N ;
    - chain_7 BUFx2_ASAP7_75t_R + PLACED ( 73000 30240 ) N ;
    - chain_8 BUFx2_ASAP7_75t_R + PLACED ( 82000 20250 ) N ;
    - chain_9 BUFx2_ASAP7_75t_R + PLACED ( 91000 30240 ) N ;
    - chain_10 BUFx2_ASAP7_75t_R + PLACED ( 100000 20250 ) N ;
    - chain_11 BUFx2_ASAP7_75t_R + PLACED ( 109000 30240 ) N ;
    - chain_12 BUFx2_ASAP7_75t_R + PLACED ( 118000 20250 ) N ;
    - chain_13 BUFx2_ASAP7_75t_R + PLACED ( 127000 30240 ) N ;
    - chain_14 BUFx2_ASAP7_75t_R + PLACED ( 136000 20250 ) N ;
    - chain_15 BUFx2_ASAP7_75t_R + PLACED ( 145000 30240 ) N ;
    - chain_16 BUFx2_ASAP7_75t_R + PLACED ( 154000 20250 ) N ;
    - chain_17 BUFx2_ASAP7_75t_R + PLACED ( 163000 30240 ) N ;
    - chain_18 BUFx2_ASAP7_75t_R + PLACED ( 172000 20250 ) N ;
    - chain_19 BUFx2_ASAP7_75t_R + PLACED ( 181000 30240 ) N ;
    - far DFFHQNx1_ASAP7_75t_R + PLACED ( 190000 150120 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 1000 0 ) N ;
END PINS
NETS 23 ;
    - core_clk ( PIN core_clk ) ( split A ) ( chain_0 A ) ( lite_source A ) ;
    - near_clock ( split Y ) ( near_0 CLK ) ( near_1 CLK ) ;
    - chain_0_out ( chain_0 Y ) ( chain_1 A ) ;
    - chain_1_out ( chain_1 Y ) ( chain_2 A ) ;
    - chain_2_out ( chain_2 Y ) ( chain_3 A ) ;
    - chain_3_out ( chain_3 Y ) ( chain_4 A ) ;
    - chain_4_out ( chain_4 Y ) ( chain_5 A ) ;
    - chain_5_out ( chain_5 Y ) ( chain_6 A ) ;
    - chain_6_out ( chain_6 Y ) ( chain_7 A ) ;
    - chain_7_out ( chain_7 Y ) ( chain_8 A ) ;
    - chain_8_out ( chain_8 Y ) ( chain_9 A ) ;
    - chain_9_out ( chain_9 Y ) ( chain_10 A ) ;
    - chain_10_out ( chain_10 Y ) ( chain_11 A ) ;
    - chain_11_out ( chain_11 Y ) ( chain_12 A ) ;
    - chain_12_out ( chain_12 Y ) ( chain_13 A ) ;
    - chain_13_out ( chain_13 Y ) ( chain_14 A ) ;
    - chain_14_out ( chain_14 Y ) ( chain_15 A ) ;
    - chain_15_out ( chain_15 Y ) ( chain_16 A ) ;
    - chain_16_out ( chain_16 Y ) ( chain_17 A ) ;
    - chain_17_out ( chain_17 Y ) ( chain_18 A ) ;
    - chain_18_out ( chain_18 Y ) ( chain_19 A ) ;
    - far_clock ( chain_19 Y ) ( far CLK ) ;
    - lite_clock ( lite_source Y ) ( lite_0 CLK ) ;
END NETS
END DESIGN
