# Tile check case: a candidate pin on the south edge, and chains of 3 and 1 flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38400 30240 ) ;

ROW ROW_0 CoreSite 4800 7560 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 15120 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 18900 N DO 60 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 4800 15120 ) FS ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 4800 18900 ) N ;
END COMPONENTS

PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 19200 500 ) N ;
    - cand_valid + NET cand_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 12000 500 ) N ;
    - seg_valid + NET seg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 28800 500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 4800 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 9600 500 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 24000 500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + FIXED ( 33600 500 ) N ;
END PINS

NETS 8 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE SIGNAL ;
    - cand_valid ( PIN cand_valid ) ( flop0 D ) ( flop1 D ) ( flop2 D ) ( flop3 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - q0 ( flop0 Q ) ( flop1 SCD ) + USE SIGNAL ;
    - q1 ( flop1 Q ) ( flop2 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop2 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop3 SCD ) + USE SIGNAL ;
    - seg_valid ( PIN seg_valid ) ( PIN scan_out[1] ) ( flop3 Q ) + USE SIGNAL ;
END NETS

END DESIGN
