# spares_garbled.def  Component line that the DEF reader cannot read
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_garbled ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 180 BY 1 STEP 54 0 ;

COMPONENTS 13 ;
    - u_core.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _100_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    spare_alpha_inv_1 INVx2_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - spare_alpha_nand2_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2700 1620 ) N ;
    - spare_alpha_aoi22_1 AOI22x1_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
    - spare_alpha_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
    - spare_alpha_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
    - spare_tag_miss_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
    - spare_tag_miss_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 7020 2700 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8640 2700 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 8748 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) FS ;
END COMPONENTS

PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 96 )
        + PLACED ( 5400 5352 ) S ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 0 ) ( 48 96 )
        + PLACED ( 2160 5352 ) S ;
END PINS

NETS 8 ;
    - clk ( PIN clk ) ( u_core.state\[0\]$_DFF_P_ CLK ) ( spare_alpha_flop_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 1296 1215 ) ( 5616 * )
      NEW M3 ( 5400 1215 ) ( * 5352 ) ;
    - data_in ( PIN data_in ) ( _100_ B ) + USE SIGNAL ;
    - state_q ( u_core.state\[0\]$_DFF_P_ QN ) ( _100_ A ) ( spare_alpha_aoi22_1 A1 ) + USE SIGNAL ;
    - _000_ ( _100_ Y ) ( spare_alpha_aoi22_1 A2 ) ( spare_alpha_aoi22_1 B1 ) + USE SIGNAL ;
    - eco_state_n ( spare_alpha_aoi22_1 Y ) ( _101_ A ) + USE SIGNAL ;
    - _001_ ( _101_ Y ) ( u_core.state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - spare_alpha_tie_1 ( spare_alpha_tie_1 L ) ( spare_alpha_inv_1 A ) ( spare_alpha_nand2_1 A )
      ( spare_alpha_nand2_1 B ) ( spare_alpha_aoi22_1 B2 ) ( spare_alpha_flop_1 D ) + USE SIGNAL ;
    - spare_tag_miss_tie_1 ( spare_tag_miss_tie_1 L ) ( spare_tag_miss_buf_1 A ) + USE SIGNAL ;
END NETS

END DESIGN
