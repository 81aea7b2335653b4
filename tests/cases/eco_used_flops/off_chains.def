# ECO check case: the spare flop is used by the ECO as u_mask.mask_q[0] and stays off the chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_off_chains ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38400 37800 ) ;

ROW ROW_0 CoreSite 4800 7560 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 15120 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 18900 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 22680 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 26460 N DO 60 BY 1 STEP 480 0 ;

COMPONENTS 9 ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 4800 15120 ) FS ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 4800 18900 ) N ;
    - u_mask.mask_q\[0\] sg13g2_dfrbp_1 + PLACED ( 4800 22680 ) FS ;
    - spare_g00_tielo0 sg13g2_tielo + PLACED ( 21600 7560 ) FS ;
    - spare_g00_nand0 sg13g2_nand2_1 + PLACED ( 23520 7560 ) FS ;
    - spare_clock_gate_clk0 sg13g2_lgcp_1 + PLACED ( 21600 15120 ) FS ;
    - clkbuf_0_spare_gclk sg13g2_buf_1 + PLACED ( 21600 22680 ) FS ;
END COMPONENTS

PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 19200 500 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 14400 500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 28800 500 ) N ;
    - cand_valid + NET cand_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 19200 37300 ) N ;
    - seg_valid + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 36000 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 2400 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 7200 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 24000 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 33600 500 ) N ;
END PINS

NETS 13 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( spare_clock_gate_clk0 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( flop0 RESET_B ) ( flop1 RESET_B ) ( flop2 RESET_B ) ( flop3 RESET_B )
      ( u_mask.mask_q\[0\] RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop0 SCE ) ( flop1 SCE ) ( flop2 SCE ) ( flop3 SCE ) + USE SIGNAL ;
    - cand_valid ( PIN cand_valid ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - q0 ( flop0 Q ) ( flop1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SCD ) + USE SIGNAL ;
    - q2 ( flop2 Q ) ( flop3 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( PIN seg_valid ) ( flop3 Q ) + USE SIGNAL ;
    - spare_lo ( spare_g00_tielo0 L_LO ) ( u_mask.mask_q\[0\] D ) ( spare_clock_gate_clk0 GATE )
      ( spare_g00_nand0 A ) ( spare_g00_nand0 B ) + USE SIGNAL ;
    - spare_gclk ( spare_clock_gate_clk0 GCLK ) ( clkbuf_0_spare_gclk A ) + USE CLOCK ;
    - spare_gclk_0 ( clkbuf_0_spare_gclk X ) ( u_mask.mask_q\[0\] CLK ) + USE CLOCK ;
END NETS

END DESIGN
