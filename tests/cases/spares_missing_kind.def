VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_missing_kind ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40500 ) ;
COMPONENTS 54 ;
    - _0_ ICGx8DC_ASAP7_75t_L + PLACED ( 8000 15120 ) N ;
    - _1_ ICGx8DC_ASAP7_75t_L + PLACED ( 14000 15120 ) N ;
    - _2_ ICGx8DC_ASAP7_75t_L + PLACED ( 23000 15120 ) N ;
    - _3_ ICGx8DC_ASAP7_75t_L + PLACED ( 29000 15120 ) N ;
    - _4_ ICGx8DC_ASAP7_75t_L + PLACED ( 8000 17820 ) N ;
    - _5_ BUFx24_ASAP7_75t_L + PLACED ( 14000 17820 ) N ;
    - _6_ ICGx8DC_ASAP7_75t_L + PLACED ( 23000 17820 ) N ;
    - _7_ ICGx8DC_ASAP7_75t_L + PLACED ( 29000 17820 ) N ;
    - _8_ ICGx8DC_ASAP7_75t_L + PLACED ( 8000 23220 ) N ;
    - _9_ ICGx8DC_ASAP7_75t_L + PLACED ( 14000 23220 ) N ;
    - _10_ BUFx24_ASAP7_75t_L + PLACED ( 23000 23220 ) N ;
    - _11_ ICGx8DC_ASAP7_75t_L + PLACED ( 29000 23220 ) N ;
    - _12_ ICGx8DC_ASAP7_75t_L + PLACED ( 8000 25920 ) N ;
    - _13_ ICGx8DC_ASAP7_75t_L + PLACED ( 14000 25920 ) N ;
    - _14_ ICGx8DC_ASAP7_75t_L + PLACED ( 48000 15120 ) N ;
    - _15_ ICGx8DC_ASAP7_75t_L + PLACED ( 54000 15120 ) N ;
    - remap_0 ICGx8DC_ASAP7_75t_L + PLACED ( 63000 15120 ) N ;
    - _17_ ICGx8DC_ASAP7_75t_L + PLACED ( 69000 15120 ) N ;
    - _18_ ICGx8DC_ASAP7_75t_L + PLACED ( 48000 17820 ) N ;
    - _19_ BUFx24_ASAP7_75t_L + PLACED ( 54000 17820 ) N ;
    - _20_ ICGx8DC_ASAP7_75t_L + PLACED ( 63000 17820 ) N ;
    - _21_ ICGx8DC_ASAP7_75t_L + PLACED ( 69000 17820 ) N ;
    - _22_ ICGx8DC_ASAP7_75t_L + PLACED ( 48000 23220 ) N ;
    - _23_ ICGx8DC_ASAP7_75t_L + PLACED ( 54000 23220 ) N ;
    - _24_ BUFx24_ASAP7_75t_L + PLACED ( 63000 23220 ) N ;
    - _25_ ICGx8DC_ASAP7_75t_L + PLACED ( 69000 23220 ) N ;
    - _26_ ICGx8DC_ASAP7_75t_L + PLACED ( 48000 25920 ) N ;
    - _27_ ICGx8DC_ASAP7_75t_L + PLACED ( 54000 25920 ) N ;
    - _28_ ICGx8DC_ASAP7_75t_L + PLACED ( 88000 15120 ) N ;
    - _29_ ICGx8DC_ASAP7_75t_L + PLACED ( 94000 15120 ) N ;
    - _30_ ICGx8DC_ASAP7_75t_L + PLACED ( 103000 15120 ) N ;
    - _31_ ICGx8DC_ASAP7_75t_L + PLACED ( 109000 15120 ) N ;
    - _32_ ICGx8DC_ASAP7_75t_L + PLACED ( 88000 17820 ) N ;
    - _33_ BUFx24_ASAP7_75t_L + PLACED ( 94000 17820 ) N ;
    - _34_ ICGx8DC_ASAP7_75t_L + PLACED ( 103000 17820 ) N ;
    - _35_ ICGx8DC_ASAP7_75t_L + PLACED ( 109000 17820 ) N ;
    - _36_ ICGx8DC_ASAP7_75t_L + PLACED ( 88000 23220 ) N ;
    - _37_ ICGx8DC_ASAP7_75t_L + PLACED ( 94000 23220 ) N ;
    - _38_ BUFx24_ASAP7_75t_L + PLACED ( 103000 23220 ) N ;
    - _39_ ICGx8DC_ASAP7_75t_L + PLACED ( 109000 23220 ) N ;
    - _40_ ICGx8DC_ASAP7_75t_L + PLACED ( 88000 25920 ) N ;
    - _41_ ICGx8DC_ASAP7_75t_L + PLACED ( 94000 25920 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1000 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 118000 37800 ) N ;
    - spare_0_nand2_0 NAND2xp5_ASAP7_75t_L + FIXED ( 20162 20250 ) N ;
    - spare_0_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 20378 20250 ) N ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 20540 20250 ) N ;
    - spare_1_nand2_0 NAND2xp5_ASAP7_75t_L + FIXED ( 60162 20250 ) N ;
    - spare_1_nand2_slvt_0 NAND2x2_ASAP7_75t_SL + FIXED ( 60378 20250 ) N ;
    - spare_1_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 60918 20250 ) N ;
    - spare_1_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 61080 20250 ) N ;
    - spare_2_nand2_0 NAND2xp5_ASAP7_75t_L + FIXED ( 100162 20250 ) N ;
    - spare_2_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 100378 20250 ) N ;
    - spare_2_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 100540 20250 ) N ;
END COMPONENTS
NETS 8 ;
    - spare_0_hi ( spare_0_tiehi_0 H ) ( spare_0_nand2_0 A ) + USE SIGNAL ;
    - spare_0_lo ( spare_0_tielo_0 L ) ( spare_0_nand2_0 B ) + USE SIGNAL ;
    - spare_1_hi ( spare_1_tiehi_0 H ) ( spare_1_nand2_0 A ) ( spare_1_nand2_slvt_0 A ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_tielo_0 L ) ( spare_1_nand2_0 B ) ( spare_1_nand2_slvt_0 B ) + USE SIGNAL ;
    - spare_2_hi ( spare_2_tiehi_0 H ) ( spare_2_nand2_0 A ) + USE SIGNAL ;
    - spare_2_lo ( spare_2_tielo_0 L ) ( spare_2_nand2_0 B ) + USE SIGNAL ;
    - n_0 ( _12_ GCLK ) ( _0_ ENA ) + USE SIGNAL ;
    - n_1 ( _19_ Y ) ( _20_ ENA ) ( _21_ ENA ) + USE SIGNAL
      + ROUTED M2 ( 43000 18000 ) ( 57000 * )
      NEW M2 ( 57000 18000 ) ( * 25000 ) ;
END NETS
END DESIGN
