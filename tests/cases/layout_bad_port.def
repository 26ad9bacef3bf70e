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
COMPONENTS 9 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - gate_a NAND2x1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
    - gate_b NOR2x1_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - hold_func_ff_0 HB4xp67_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - hold_shift_ss_0 HB4xp67_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - hold12 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
END COMPONENTS
END DESIGN
