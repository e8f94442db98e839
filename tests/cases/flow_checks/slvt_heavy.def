VERSION 5.8 ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_a NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_b NOR2xp33_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_c INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_d BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - u_e SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) N ;
END COMPONENTS
END DESIGN
