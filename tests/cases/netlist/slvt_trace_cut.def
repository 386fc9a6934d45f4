VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_trace_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 8 ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_and0 AND2x2_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - u_and1 AND2x2_ASAP7_75t_L
