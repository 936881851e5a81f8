VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_list_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 17 ;
    - spare_0_0_inv0 INVx1_ASAP7_75t_R + FIXED ( 324 5670 ) N ;
    - spare_0_0_inv1 INVx3_ASAP7_75t_R + FIXED ( 864 5670 ) N ;
    - spare_0_0_buf0 BUFx2_ASAP7_75t_R + FIXED ( 1404 5670 ) N ;
    - spare_0_0_buf1 BUFx4_ASAP7_75t_R + FIXED ( 1944 5670 ) N ;
    - spare_0_0_nand0 NAND2x1_ASAP7_75t_R + FIXED ( 2484 5670 ) N ;
    - spare_0_0_nor0 NOR2x1_ASAP7_75t_R + FIXED ( 3024 5670 ) N ;
    - spare_0_0_and0 AND2x2_ASAP7_75t_R + FIXED ( 3564 5670 ) N ;
    - spare_0_0_or0 OR2x2_ASAP7_75t_R + FIXED ( 4104 5670 ) N ;
    - spare_0_0_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 4644 5670 ) N ;
    - spare_0_0_aoi0 AOI22x1_ASAP7_75t_R + FIXED ( 5184 5670 ) N ;
    - spare_0_0_oai0 OAI22x1_ASAP7_75t_R + FIXED ( 5724 5670 ) N ;
    - spare_0_0_xor0 XOR2x2_ASAP7_75t_R + FIXED ( 6264 5670 ) N ;
    - spare_0_0_xnor0 XNOR2x2_ASAP7_75t_R + FIXED ( 6804 5670 ) N ;
    - spare_0_0_hold0 HB4xp67_ASAP7_75t_R + FIXED ( 7344 5670 ) N ;
    - spare_0_0_reg0 SDFHx1_ASAP7_75t_R + FIXED ( 7884 5670 ) N ;
    - spare_0_0_reg1 SDFHx1_ASAP7_75t_R + FIXED ( 8424 5670 ) N ;
    - logic_0 INVx1_ASAP7_75t_R + PLACED ( 9504 5670 ) N ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( spare_0_0_reg0 CLK ) ( spare_0_0_reg1 CLK ) + USE CLOCK ;
    - spare_0_0_tie_net ( spare_0_0_tie0 L ) ( spare_0_0_inv0 A ) ( spare_0_0_reg0 D ) ( spare_0_0_reg1 D )
      ( spare_0_0_and0 B ) + USE SIGNAL ;
    - logic_in ( PIN logic_in ) ( spare_0_0_and0 A ) + USE SIGNAL ;
    - logic_mid ( spare_0_0_and0 Y ) ( logic_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
