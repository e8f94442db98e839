VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN view_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 30240 ) ;
COMPONENTS 2 ;
    - q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 8640 ) N ;
    - u_mux AO21x1_ASAP7_75t_R + PLACED ( 2160 8640 ) N ;
END COMPONENTS
END DESIGN
