VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 25 ;
    - slvt_0 NAND2xp5_ASAP7_75t_SL ;
    - slvt_1 INVx1_ASAP7_75t_SL ;
    - slvt_2 AND2x2_ASAP7_75t_SL ;
    - slvt_3 NOR2xp33_ASAP7_75t_SL ;
    - slvt_4 NAND2xp5_ASAP7_75t_SL ;
    - slvt_5 INVx1_ASAP7_75t_SL ;
    - slvt_6 AND2x2_ASAP7_75t_SL ;
    - slvt_7 NOR2xp33_ASAP7_75t_SL ;
    - lvt_0 NAND2xp5_ASAP7_75t_L ;
    - lvt_1 INVx1_ASAP7_75t_L ;
    - lvt_2 AND2x2_ASAP7_75t_L ;
    - lvt_3 NOR2xp33_ASAP7_75t_L ;
    - lvt_4 NAND2xp5_ASAP7_75t_L ;
    - lvt_5 INVx1_ASAP7_75t_L ;
    - lvt_6 AND2x2_ASAP7_75t_L ;
    - lvt_7 NOR2xp33_ASAP7_75t_L ;
    - rvt_0 SDFHx1_ASAP7_75t_R ;
    - rvt_1 BUFx2_ASAP7_75t_R ;
    - rvt_2 SDFHx1_ASAP7_75t_R ;
    - rvt_3 BUFx2_ASAP7_75t_R ;
    - tap_0 TAPCELL_ASAP7_75t_R ;
    - tap_1 TAPCELL_ASAP7_75t_R ;
    - fill_0 FILLER_ASAP7_75t_R ;
    - fill_1 FILLER_ASAP7_75t_R ;
    - decap_0 DECAPx1_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
