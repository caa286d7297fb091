VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210924 150660 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 3906 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 3906 BY 1 STEP 54 0 ;
ROW ROW_557 asap7sc7p5t 0 150390 FS DO 3443 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - u_inv INVx2_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
END COMPONENTS
PINS 4 ;
    - s_proj_tvalid + NET s_proj_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 80016 ) N ;
    - m_vox_tvalid + NET m_vox_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 210882 60000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -75000 ) ( 800 75000 )
        + FIXED ( 10000 75330 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -75000 ) ( 800 75000 )
        + FIXED ( 30000 75330 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 185924 125660 ) ( 210924 150660 ) ;
    - LAYER M2 RECT ( 185924 125660 ) ( 210924 150660 ) ;
    - LAYER M3 RECT ( 185924 125660 ) ( 210924 150660 ) ;
    - LAYER M4 RECT ( 185924 125660 ) ( 210924 150660 ) ;
    - LAYER M5 RECT ( 185924 125660 ) ( 210924 150660 ) ;
    - LAYER M6 RECT ( 185924 125660 ) ( 210924 150660 ) ;
    - LAYER M7 RECT ( 185924 125660 ) ( 210924 150660 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - s_proj_tvalid ( PIN s_proj_tvalid ) ( u_inv A ) + USE SIGNAL ;
    - m_vox_tvalid ( PIN m_vox_tvalid ) ( u_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
