VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 14 ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_inv0 INVx1_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_and1 AND2x2_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_and2 AND2x2_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - u_inv1 INVx2_ASAP7_75t_SL
      + PLACED ( 3240 1350 ) FS ;
    - u_xor0 XOR2xp5_ASAP7_75t_SL + PLACED ( 4320 1350 ) FS ;
    - u_oa0 OA21x2_ASAP7_75t_L + PLACED ( 6480 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1350 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 1080 ) N ;
    - FILLER_1 DECAPx2_ASAP7_75t_L + SOURCE DIST + PLACED ( 8640 1350 ) FS ;
END COMPONENTS
END DESIGN
