VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmux ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 200000 ) ( 120096 200000 ) ( 120096 109890 ) ( 200000 109890 ) ( 200000 0 ) ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_NOTCH asap7sc7p5t 150000 150120 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_EAST asap7sc7p5t 180000 1350 N DO 100 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - remapper ( 180000 1350 ) ( 183000 1620 ) ;
END REGIONS
COMPONENTS 8 ;
    - u_frame_buffer0\/u_bank_even\/u_macro fakeram_256x64 + FIXED ( 36000 156000 ) N ;
    - u_lane0\/u_rx_clock_mux\/u_and_or AO22x2_ASAP7_75t_R + PLACED ( 1350 182070 ) N ;
    - u_core_clock_mux\/u_and_or AO22x2_ASAP7_75t_R + PLACED ( 110000 1350 ) N ;
    - u_lane0\/rx_data_fall_q_reg_0_ SDFLx1_ASAP7_75t_R + PLACED ( 20034 180180 ) N ;
    - u_lane0\/state_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 10044 175050 ) N ;
    - u_regs\/state_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 150012 150120 ) N ;
    - u_remapper\/fetch_q_reg_0_ SDFHx1_ASAP7_75t_R + PLACED ( 180000 1350 ) N ;
    - u_remapper\/rd_addr_even_q_reg_0_ SDFHx1_ASAP7_75t_R + PLACED ( 181350 1350 ) N ;
END COMPONENTS
PINS 7 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50028 ) N ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 182028 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 120012 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110004 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2988 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4188 42 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150012 109848 ) N ;
END PINS
NETS 10 ;
    - rx_data[0] ( PIN rx_data[0] ) ( u_lane0\/rx_data_fall_q_reg_0_ D ) + USE SIGNAL ;
    - rx_clk[0] ( PIN rx_clk[0] ) ( u_lane0\/u_rx_clock_mux\/u_and_or A1 ) + USE SIGNAL ;
    - rx_clk_muxed ( u_lane0\/u_rx_clock_mux\/u_and_or Y ) ( u_lane0\/rx_data_fall_q_reg_0_ CLK ) ( u_lane0\/state_q_reg CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_core_clock_mux\/u_and_or A1 ) + USE SIGNAL ;
    - core_clk_muxed ( u_core_clock_mux\/u_and_or Y ) ( u_regs\/state_q_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0\/rx_data_fall_q_reg_0_ SI ) + USE SIGNAL ;
    - chain_first ( u_lane0\/rx_data_fall_q_reg_0_ QN ) ( u_lane0\/state_q_reg SI ) + USE SIGNAL ;
    - chain_second ( u_lane0\/state_q_reg QN ) ( u_regs\/state_q_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( u_regs\/state_q_reg QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - tx_data[0] ( PIN tx_data[0] ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - remapper u_remapper\/fetch_q_reg_0_ u_remapper\/rd_addr_even_q_reg_0_ + REGION remapper ;
END GROUPS
END DESIGN
