VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 410000 205000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 202000 FS DO 7500 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_port0 rpa_port + FIXED ( 6000 109000 ) N ;
    - u_port1 rpa_port + FIXED ( 101000 109000 ) N ;
    - u_port2 rpa_port + FIXED ( 206000 109000 ) N ;
    - u_port3 rpa_port + FIXED ( 303000 109000 ) N ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
