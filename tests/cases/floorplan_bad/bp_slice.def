VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140022 140020 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2593 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 2593 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t 0 135000 N DO 2593 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sram fakeram_256x64 + FIXED ( 0 50000 ) E ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_inv INVx2_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
    - u_lost INVx2_ASAP7_75t_L + PLACED ( 130032 135000 ) N ;
END COMPONENTS
PINS 4 ;
    - s_proj_tvalid + NET s_proj_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20012 42 ) N ;
    - m_vox_tvalid + NET m_vox_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 139980 130008 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -400 -70000 ) ( 400 70000 )
        + FIXED ( 10000 70010 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -70000 ) ( 800 70000 )
        + FIXED ( 30000 70010 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M5 120 + SHAPE STRIPE ( 130060 0 ) ( 130060 140020 ) + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 100000 ) ( 140022 100000 ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - s_proj_tvalid ( PIN s_proj_tvalid ) ( u_inv A ) + USE SIGNAL ;
    - m_vox_tvalid ( PIN m_vox_tvalid ) ( u_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
