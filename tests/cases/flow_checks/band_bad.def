VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN band_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56000 45000 ) ;
COMPONENTS 5 ;
    - u_ru0 srsf_ru + FIXED ( 5000 5000 ) N ;
    - u_ru1 srsf_ru + FIXED ( 31000 5000 ) N ;
    - u_sorter.slot_q\[0\]$_DFF_P_ BUFx2_ASAP7_75t_L + PLACED ( 10000 38000 ) N ;
    - u_sorter._1234_ BUFx2_ASAP7_75t_L + PLACED ( 27000 20000 ) N ;
    - u_energy_sum._0042_ BUFx2_ASAP7_75t_L + PLACED ( 40000 40000 ) N ;
END COMPONENTS
END DESIGN
