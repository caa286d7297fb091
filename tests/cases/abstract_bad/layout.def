VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1111 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via8_9_mesh + RECT M8 ( -800 -800 ) ( 800 800 ) + RECT V8 ( -20 -20 ) ( 20 20 ) + RECT M9 ( -800 -800 ) ( 800 800 ) ;
END VIAS
COMPONENTS 2 ;
    - u_first INVx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_second INVx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS
PINS 4 ;
    - s_proj_tvalid + NET s_proj_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10008 ) N ;
    - m_vox_tvalid + NET m_vox_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59958 10008 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -25000 ) ( 800 25000 )
        + FIXED ( 45000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -25000 ) ( 800 25000 )
        + FIXED ( 10000 25000 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT RECT ( 35000 25000 ) ( 60000 50000 ) ;
    - LAYER M1 RECT ( 35000 25000 ) ( 60000 50000 ) ;
    - LAYER M2 RECT ( 35000 25000 ) ( 60000 50000 ) ;
    - LAYER M3 RECT ( 35000 25000 ) ( 60000 50000 ) ;
    - LAYER M4 RECT ( 35000 25000 ) ( 60000 50000 ) ;
    - LAYER M5 RECT ( 35000 25000 ) ( 60000 50000 ) ;
    - LAYER M6 RECT ( 35000 25000 ) ( 60000 50000 ) ;
    - LAYER M7 RECT ( 35000 25000 ) ( 60000 50000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M9 1600 + SHAPE STRIPE ( 45000 0 ) ( 45000 50000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 40000 ) ( 60000 40000 )
      NEW M8 0 + SHAPE STRIPE ( 45000 40000 ) via8_9_mesh
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 34992 270 ) + USE POWER ;
    - VSS ( * VSS )
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 50000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 60000 30000 )
      NEW M8 0 + SHAPE STRIPE ( 10000 30000 ) via8_9_mesh
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 34992 0 ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - s_proj_tvalid ( PIN s_proj_tvalid ) ( u_first A ) + USE SIGNAL
      + ROUTED M4 ( 42 10008 ) ( 1300 * ) ;
    - between ( u_first Y ) ( u_second A ) + USE SIGNAL ;
    - m_vox_tvalid ( PIN m_vox_tvalid ) ( u_second Y ) + USE SIGNAL
      + ROUTED M4 ( 2400 10008 ) ( 59958 * ) ;
END NETS
END DESIGN
