VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_skew_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25000 3000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 47 ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - delay1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - delay2 BUFx2_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - delay3 BUFx2_ASAP7_75t_R + PLACED ( 7560 1350 ) FS ;
    - delay4 BUFx2_ASAP7_75t_R + PLACED ( 9720 1350 ) FS ;
    - delay5 BUFx2_ASAP7_75t_R + PLACED ( 11880 1350 ) FS ;
    - delay6 BUFx2_ASAP7_75t_R + PLACED ( 14040 1350 ) FS ;
    - f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - f2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - f3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - f4 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - f5 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - f6 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
    - f7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
    - f8 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
    - f9 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - f10 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1620 ) N ;
    - f11 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1620 ) N ;
    - f12 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1620 ) N ;
    - f13 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1620 ) N ;
    - f14 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1620 ) N ;
    - f15 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1620 ) N ;
    - f16 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 1620 ) N ;
    - f17 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 1620 ) N ;
    - f18 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 1620 ) N ;
    - f19 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 1620 ) N ;
    - f20 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - f21 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
    - f22 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
    - f23 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1890 ) FS ;
    - f24 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1890 ) FS ;
    - f25 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1890 ) FS ;
    - f26 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1890 ) FS ;
    - f27 DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
    - f28 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 1890 ) FS ;
    - f29 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 1890 ) FS ;
    - f30 DFFHQNx1_ASAP7_75t_R + PLACED ( 11880 1890 ) FS ;
    - f31 DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 1890 ) FS ;
    - f32 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1890 ) FS ;
    - f33 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1890 ) FS ;
    - f34 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1890 ) FS ;
    - f35 DFFHQNx1_ASAP7_75t_R + PLACED ( 17280 1890 ) FS ;
    - f36 DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 1890 ) FS ;
    - f37 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 1890 ) FS ;
    - f38 DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 1890 ) FS ;
    - f39 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 1890 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 1200 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -24 ) ( 24 24 )
        + PLACED ( 0 1800 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( root A ) + USE SIGNAL ;
    - tree0 ( root Y ) ( delay1 A ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( f6 CLK ) ( f7 CLK ) ( f8 CLK ) ( f9 CLK ) ( f10 CLK ) ( f11 CLK ) ( f12 CLK ) ( f13 CLK ) ( f14 CLK ) ( f15 CLK ) ( f16 CLK ) ( f17 CLK ) ( f18 CLK ) ( f19 CLK ) + USE SIGNAL ;
    - tree1 ( delay1 Y ) ( delay2 A ) + USE SIGNAL ;
    - tree2 ( delay2 Y ) ( delay3 A ) + USE SIGNAL ;
    - tree3 ( delay3 Y ) ( delay4 A ) + USE SIGNAL ;
    - tree4 ( delay4 Y ) ( delay5 A ) + USE SIGNAL ;
    - tree5 ( delay5 Y ) ( delay6 A ) + USE SIGNAL ;
    - tree6 ( delay6 Y ) ( f20 CLK ) ( f21 CLK ) ( f22 CLK ) ( f23 CLK ) ( f24 CLK ) ( f25 CLK ) ( f26 CLK ) ( f27 CLK ) ( f28 CLK ) ( f29 CLK ) ( f30 CLK ) ( f31 CLK ) ( f32 CLK ) ( f33 CLK ) ( f34 CLK ) ( f35 CLK ) ( f36 CLK ) ( f37 CLK ) ( f38 CLK ) ( f39 CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( f0 D ) ( f1 D ) ( f2 D ) ( f3 D ) ( f4 D ) ( f5 D ) ( f6 D ) ( f7 D ) ( f8 D ) ( f9 D ) ( f10 D ) ( f11 D ) ( f12 D ) ( f13 D ) ( f14 D ) ( f15 D ) ( f16 D ) ( f17 D ) ( f18 D ) ( f19 D ) ( f20 D ) ( f21 D ) ( f22 D ) ( f23 D ) ( f24 D ) ( f25 D ) ( f26 D ) ( f27 D ) ( f28 D ) ( f29 D ) ( f30 D ) ( f31 D ) ( f32 D ) ( f33 D ) ( f34 D ) ( f35 D ) ( f36 D ) ( f37 D ) ( f38 D ) ( f39 D ) + USE SIGNAL ;
END NETS
END DESIGN
