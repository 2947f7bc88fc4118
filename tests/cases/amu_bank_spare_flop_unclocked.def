VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - spare_00_nand2_0 NAND2xp5_ASAP7_75t_L + FIXED ( 4536 4320 ) N ;
    - spare_00_nand2_1 NAND2xp5_ASAP7_75t_L + FIXED ( 4752 4320 ) N ;
    - spare_00_nor2_0 NOR2xp33_ASAP7_75t_L + FIXED ( 4968 4320 ) N ;
    - spare_00_nor2_1 NOR2xp33_ASAP7_75t_L + FIXED ( 5184 4320 ) N ;
    - spare_00_xor2_0 XOR2xp5_ASAP7_75t_L + FIXED ( 5400 4320 ) N ;
    - spare_00_xor2_1 XOR2xp5_ASAP7_75t_L + FIXED ( 5886 4320 ) N ;
    - spare_00_inv_0 INVx2_ASAP7_75t_L + FIXED ( 6372 4320 ) N ;
    - spare_00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 6588 4320 ) N ;
    - spare_00_nand3 NAND3xp33_ASAP7_75t_L + FIXED ( 6804 4320 ) N ;
    - spare_00_nand4 NAND4xp25_ASAP7_75t_L + FIXED ( 7074 4320 ) N ;
    - spare_00_nor3 NOR3xp33_ASAP7_75t_L + FIXED ( 7398 4320 ) N ;
    - spare_00_aoi21 AOI21xp5_ASAP7_75t_L + FIXED ( 7668 4320 ) N ;
    - spare_00_oai21 OAI21xp5_ASAP7_75t_L + FIXED ( 7938 4320 ) N ;
    - spare_00_buf BUFx4_ASAP7_75t_L + FIXED ( 8208 4320 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 4536 4590 ) FS ;
    - spare_00_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 5886 4590 ) FS ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_L + FIXED ( 7236 4590 ) FS ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + FIXED ( 7398 4590 ) FS ;
    - reg_near SDFHx1_ASAP7_75t_L + PLACED ( 12042 6210 ) N ;
    - reg_far SDFHx1_ASAP7_75t_L + PLACED ( 20034 8100 ) N ;
END COMPONENTS
PINS 1 ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - fab_clk ( PIN fab_clk ) ( spare_00_flop_0 CLK ) ( reg_near CLK ) ( reg_far CLK ) ;
    - spare_00_low ( spare_00_tielo L ) ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B ) ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B ) ( spare_00_xor2_0 A ) ( spare_00_xor2_0 B ) ( spare_00_xor2_1 A ) ( spare_00_xor2_1 B ) ( spare_00_inv_0 A ) ( spare_00_inv_1 A ) ( spare_00_nand3 A ) ( spare_00_nand3 B ) ( spare_00_nand3 C ) ( spare_00_nand4 A ) ( spare_00_nand4 B ) ( spare_00_nand4 C ) ( spare_00_nand4 D ) ( spare_00_nor3 A ) ( spare_00_nor3 B ) ( spare_00_nor3 C ) ( spare_00_aoi21 A1 ) ( spare_00_aoi21 A2 ) ( spare_00_aoi21 B ) ( spare_00_oai21 A1 ) ( spare_00_oai21 A2 ) ( spare_00_oai21 B ) ( spare_00_buf A ) ( spare_00_flop_0 D ) ( spare_00_flop_0 SI ) ( spare_00_flop_0 SE ) ( spare_00_flop_1 D ) ( spare_00_flop_1 SI ) ( spare_00_flop_1 SE ) ;
END NETS
END DESIGN
