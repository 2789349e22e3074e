# =============================================================================
# dht_bank.def : bank floorplan that breaks the floorplan and scan checks
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dht_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132000 132000 ) ;

ROW ROW_0 asap7sc7p5t 972 1080 FS DO 2400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 972 46440 N DO 2400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 972 130680 FS DO 2400 BY 1 STEP 54 0 ;

TRACKS X 12 DO 2750 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2750 STEP 48 LAYER M5 ;
TRACKS X 12 DO 2750 STEP 48 LAYER M4 ;
TRACKS Y 12 DO 2750 STEP 48 LAYER M4 ;

COMPONENTS 6 ;
- sram_a0 fakeram_256x128 + FIXED ( 1008 46656 ) N ;
- sram_a1 fakeram_256x128 + FIXED ( 18000 46656 ) N ;
- sram_b0 fakeram_256x128 + FIXED ( 35000 46656 ) N ;
- sram_b1 fakeram_256x128 + FIXED ( 52000 46656 ) N ;
- chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 50004 10260 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 60012 10260 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 131952 60012 ) N ;
- pool_req_valid + NET pool_req_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 90012 48 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 10012 48 ) N ;
- ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 131952 100012 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -16 -48 ) ( 16 48 ) + PLACED ( 40012 48 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 48 ) + PLACED ( 40204 48 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( chain_flop CLK ) ( plain_flop CLK ) ;
- pool_req_valid ( PIN pool_req_valid ) ;
- ring_in_valid ( PIN ring_in_valid ) ( chain_flop D ) ;
- ring_out_valid ( PIN ring_out_valid ) ( plain_flop QN ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain_flop QN ) ( plain_flop D ) ;
END NETS

END DESIGN
