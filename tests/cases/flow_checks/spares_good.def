VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET u_core.q\[0\] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
COMPONENTS 35 ;
    - u_ru0 srsf_ru + FIXED ( 5000 5000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - u_core.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 30024 20250 ) FS ;
    - u_core._12_ INVx1_ASAP7_75t_L + PLACED ( 55080 2160 ) N ;
    - FILLER_0_40 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 40014 2160 ) N ;
    - FILLER_0_41 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 40554 2160 ) N ;
    - spare_band_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 30024 36180 ) N ;
    - spare_band_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 30186 36180 ) N ;
    - spare_band_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 30348 36180 ) N ;
    - spare_band_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 30510 36180 ) N ;
    - spare_band_00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 30834 36180 ) N ;
    - spare_band_00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 31158 36180 ) N ;
    - spare_band_00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 31482 36180 ) N ;
    - spare_band_00_ao21_0 AO21x1_ASAP7_75t_R + FIXED ( 31806 36180 ) N ;
    - spare_band_00_oa21_0 OA21x2_ASAP7_75t_R + FIXED ( 32130 36180 ) N ;
    - spare_band_00_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 32508 36180 ) N ;
    - spare_band_00_buf4_0 BUFx4_ASAP7_75t_R + FIXED ( 32778 36180 ) N ;
    - spare_band_00_dff_0 SDFHx1_ASAP7_75t_R + FIXED ( 30024 36450 ) FS ;
    - spare_band_00_dff_1 SDFHx1_ASAP7_75t_R + FIXED ( 31374 36450 ) FS ;
    - spare_band_00_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 33156 36180 ) N ;
    - spare_channel_00_tie TIELOx1_ASAP7_75t_R + FIXED ( 27000 15120 ) N ;
    - spare_channel_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 27162 15120 ) N ;
    - spare_channel_00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 27324 15120 ) N ;
    - spare_channel_00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 27486 15120 ) N ;
    - spare_channel_00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 27810 15120 ) N ;
    - spare_channel_00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 28134 15120 ) N ;
    - spare_channel_00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 28458 15120 ) N ;
    - spare_channel_00_ao21_0 AO21x1_ASAP7_75t_R + FIXED ( 28782 15120 ) N ;
    - spare_channel_00_oa21_0 OA21x2_ASAP7_75t_R + FIXED ( 29106 15120 ) N ;
    - spare_channel_00_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 29484 15120 ) N ;
    - spare_channel_00_buf4_0 BUFx4_ASAP7_75t_R + FIXED ( 29754 15120 ) N ;
    - spare_channel_00_dff_0 SDFHx1_ASAP7_75t_R + FIXED ( 27000 15390 ) FS ;
    - spare_channel_00_dff_1 SDFHx1_ASAP7_75t_R + FIXED ( 28350 15390 ) FS ;
    - spare_channel_00_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 30132 15120 ) N ;
END COMPONENTS
NETS 8 ;
    - clk ( PIN clk ) ( u_core.q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_core.q\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_core.q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - u_core.q\[0\] ( u_core.q\[0\]$_DFF_P_ QN )
      ( u_core._12_ A ) ( PIN scan_out ) + USE SIGNAL
      + ROUTED M2 ( 31300 20385 ) ( 55143 * )
      NEW M2 ( 55143 20385 ) VIA12 ;
    - u_core._n12 ( u_core._12_ Y ) ( u_core.q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - spare_band_00_low ( spare_band_00_tie L )
      ( spare_band_00_inv_0 A ) ( spare_band_00_inv_1 A ) ( spare_band_00_nand2_0 A ) ( spare_band_00_nand2_0 B )
      ( spare_band_00_nand2_1 A ) ( spare_band_00_nand2_1 B ) ( spare_band_00_nor2_0 A ) ( spare_band_00_nor2_0 B )
      ( spare_band_00_nor2_1 A ) ( spare_band_00_nor2_1 B ) ( spare_band_00_ao21_0 A1 ) ( spare_band_00_ao21_0 A2 )
      ( spare_band_00_ao21_0 B ) ( spare_band_00_oa21_0 A1 ) ( spare_band_00_oa21_0 A2 ) ( spare_band_00_oa21_0 B )
      ( spare_band_00_buf_0 A ) ( spare_band_00_buf4_0 A ) ( spare_band_00_dff_0 CLK ) ( spare_band_00_dff_0 D )
      ( spare_band_00_dff_0 SE ) ( spare_band_00_dff_0 SI ) ( spare_band_00_dff_1 CLK ) ( spare_band_00_dff_1 D )
      ( spare_band_00_dff_1 SE ) ( spare_band_00_dff_1 SI ) + USE SIGNAL ;
    - spare_channel_00_low ( spare_channel_00_tie L )
      ( spare_channel_00_inv_0 A ) ( spare_channel_00_inv_1 A ) ( spare_channel_00_nand2_0 A ) ( spare_channel_00_nand2_0 B )
      ( spare_channel_00_nand2_1 A ) ( spare_channel_00_nand2_1 B ) ( spare_channel_00_nor2_0 A ) ( spare_channel_00_nor2_0 B )
      ( spare_channel_00_nor2_1 A ) ( spare_channel_00_nor2_1 B ) ( spare_channel_00_ao21_0 A1 ) ( spare_channel_00_ao21_0 A2 )
      ( spare_channel_00_ao21_0 B ) ( spare_channel_00_oa21_0 A1 ) ( spare_channel_00_oa21_0 A2 ) ( spare_channel_00_oa21_0 B )
      ( spare_channel_00_buf_0 A ) ( spare_channel_00_buf4_0 A ) ( spare_channel_00_dff_0 CLK ) ( spare_channel_00_dff_0 D )
      ( spare_channel_00_dff_0 SE ) ( spare_channel_00_dff_0 SI ) ( spare_channel_00_dff_1 CLK ) ( spare_channel_00_dff_1 D )
      ( spare_channel_00_dff_1 SE ) ( spare_channel_00_dff_1 SI ) + USE SIGNAL ;
END NETS
END DESIGN
