VERSION 5.8 ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 24000 ) ;
COMPONENTS 2 ;
    - u_part srsf_ru + FIXED ( 1000 1000 ) N ;
    - u_buf BUFx4f_ASAP7_75t_SL + PLACED ( 14000 2000 ) N ;
END COMPONENTS
END DESIGN
