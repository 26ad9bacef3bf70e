VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpa_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - flop_a DFFHQNx1_ASAP7_75t_R ;
    - flop_b DFFHQNx1_ASAP7_75t_R ;
    - invert INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 2052 0 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 6492 4180 ) N ;
    - rx_tdata[0] + NET rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 8412 0 ) N ;
    - lkp_valid + NET lkp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 0 ) ( 16 140 ) + PLACED ( 10016 0 ) N ;
    - wb_valid + NET wb_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 140 ) + PLACED ( 5409 2000 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( flop_a CLK ) ( flop_b CLK ) ;
    - rx_clk ( PIN rx_clk ) ;
    - rx_tdata[0] ( PIN rx_tdata[0] ) ( flop_a D ) ;
    - lkp_valid ( PIN lkp_valid ) ( flop_a QN ) ( invert A ) ;
    - wb_valid ( PIN wb_valid ) ( invert Y ) ( flop_b D ) ;
END NETS
END DESIGN
