VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srsf_ru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116208 191160 ) ;
COMPONENTS 13 ;
    - u_bank0 fakeram_256x64 + FIXED ( 1080 11616 ) FN ;
    - u_bank1 fakeram_256x64 + FIXED ( 1080 53616 ) FN ;
    - u_bank2 fakeram_256x64 + FIXED ( 1080 95616 ) FN ;
    - u_bank3 fakeram_256x64 + FIXED ( 1080 137616 ) N ;
    - u_bank4 fakeram_256x64 + FIXED ( 98408 11616 ) N ;
    - u_bank5 fakeram_256x64 + FIXED ( 98408 53616 ) N ;
    - u_bank6 fakeram_256x64 + FIXED ( 98408 95615 ) N ;
    - u_bank7 fakeram_256x64 + FIXED ( 98408 137616 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 50004 100170 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 52002 100170 ) N ;
    - u_chain_end BUFx2_ASAP7_75t_L + PLACED ( 54000 100170 ) N ;
    - u_near_bank BUFx2_ASAP7_75t_L + PLACED ( 18036 60210 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 30024 100170 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 60000 191076 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 61008 191076 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 62016 191076 ) N ;
    - ru_axis_tdata[0] + NET ru_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 63024 191076 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 -4700 ) ( 60 4700 ) + FIXED ( 3240 95580 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 3240 1080 ) ( 3240 190080 ) ;
END SPECIALNETS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - chain_0 ( u_flop0 QN ) ( u_flop1 SI ) ( u_flop1 D ) + USE SIGNAL ;
    - chain_1 ( u_flop1 QN ) ( u_chain_end A ) ( u_near_bank A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain_end Y ) + USE SIGNAL ;
END NETS
END DESIGN
