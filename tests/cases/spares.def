VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50004 1620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 926 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 926 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 926 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 926 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
    - spare_0_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - spare_0_dff_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 270 ) FS ;
    - spare_0_nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 4000 540 ) N ;
    - spare_0_nand2_1 NAND2xp5_ASAP7_75t_L + PLACED ( 5188 0 ) N ;
    - spare_0_nand2_2 NAND2xp5_ASAP7_75t_L + PLACED ( 5188 270 ) FS ;
    - spare_0_nor2_0 NOR2xp33_ASAP7_75t_L + PLACED ( 4324 540 ) N ;
    - spare_0_nor2_1 NOR2xp33_ASAP7_75t_L + PLACED ( 5512 0 ) N ;
    - spare_0_nor2_2 NOR2xp33_ASAP7_75t_L + PLACED ( 5512 270 ) FS ;
    - spare_0_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 4648 540 ) N ;
    - spare_0_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 5836 0 ) N ;
    - spare_0_xor2_0 XOR2xp5_ASAP7_75t_L + PLACED ( 5836 270 ) FS ;
    - spare_0_xnor2_0 XNOR2xp5_ASAP7_75t_L + PLACED ( 5080 540 ) N ;
    - spare_0_aoi22_0 AOI22xp5_ASAP7_75t_L + PLACED ( 6268 0 ) N ;
    - spare_0_aoi22_1 AOI22xp5_ASAP7_75t_L + PLACED ( 6430 270 ) FS ;
    - spare_0_aoi22_2 AOI22xp5_ASAP7_75t_L + PLACED ( 5674 540 ) N ;
    - spare_0_oai22_0 OAI22xp5_ASAP7_75t_L + PLACED ( 6700 0 ) N ;
    - spare_0_inv_0 INVx1_ASAP7_75t_L + PLACED ( 6862 270 ) FS ;
    - spare_0_inv_1 INVx1_ASAP7_75t_L + PLACED ( 6106 540 ) N ;
    - spare_0_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 7132 0 ) N ;
    - spare_0_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 7132 270 ) FS ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 6376 540 ) N ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 12000 810 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - u_state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 18000 810 ) FS ;
    - u_logic NAND2xp5_ASAP7_75t_L + PLACED ( 25000 1080 ) N ;
    - output2 BUFx2_ASAP7_75t_L + PLACED ( 28000 810 ) FS ;
    - u_const TIEHIx1_ASAP7_75t_L + PLACED ( 46000 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 49000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 49000 270 ) FS ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_L + PLACED ( 49000 540 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 300 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 600 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 900 ) N ;
    - y_const + NET y_const + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1200 ) N ;
END PINS
NETS 10 ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_logic A ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_state_reg CLK ) ( spare_0_dff_0 CLK ) ( spare_0_dff_1 CLK ) + USE CLOCK ;
    - u_logic_y ( u_logic Y ) ( u_state_reg D ) + USE SIGNAL ;
    - state ( u_state_reg QN ) ( u_logic B ) ( output2 A ) + USE SIGNAL ;
    - y ( output2 Y ) ( PIN y ) + USE SIGNAL ;
    - y_const ( u_const H ) ( PIN y_const ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi_0 H ) ( spare_0_dff_0 D ) ( spare_0_dff_1 D ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_nor2_2 A ) ( spare_0_nor2_2 B ) ( spare_0_or2_0 A ) ( spare_0_or2_0 B ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_buf_0 A ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tielo_0 L ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nand2_2 A ) ( spare_0_nand2_2 B ) ( spare_0_and2_0 A ) ( spare_0_and2_0 B ) ( spare_0_xor2_0 A ) ( spare_0_xor2_0 B ) ( spare_0_xnor2_0 A ) ( spare_0_xnor2_0 B ) ( spare_0_aoi22_0 A1 ) ( spare_0_aoi22_0 A2 ) ( spare_0_aoi22_0 B1 ) ( spare_0_aoi22_0 B2 ) ( spare_0_aoi22_1 A1 ) ( spare_0_aoi22_1 A2 ) ( spare_0_aoi22_1 B1 ) ( spare_0_aoi22_1 B2 ) ( spare_0_aoi22_2 A1 ) ( spare_0_aoi22_2 A2 ) ( spare_0_aoi22_2 B1 ) ( spare_0_aoi22_2 B2 ) ( spare_0_oai22_0 A1 ) ( spare_0_oai22_0 A2 ) ( spare_0_oai22_0 B1 ) ( spare_0_oai22_0 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
