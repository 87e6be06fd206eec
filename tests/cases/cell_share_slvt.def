VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_share_slvt ;
UNITS DISTANCE MICRONS 4000 ;
COMPONENTS 14 ;
    - _0_ NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _1_ NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _2_ NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _3_ NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _4_ NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _5_ NAND2xp5_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_core.r0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _10_ NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _11_ NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _12_ NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _13_ NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - _14_ NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
