VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_slice_16k ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 250560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5475 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 248130 N DO 5475 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_leaf_stage.u_sram_b0.u_macro fakeram7_256x256 + FIXED ( 100000 91232 ) FN ;
    - u_leaf_stage.u_sram_b1.u_macro fakeram7_256x256 + FIXED ( 100000 7160 ) N ;
END COMPONENTS
PINS 2 ;
    - key_vrf[0] + NET key_vrf[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 101200 ) N ;
    - key_vrf[1] + NET key_vrf[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100000 ) N ;
END PINS
NETS 2 ;
    - key_vrf[0] ( PIN key_vrf[0] ) + USE SIGNAL ;
    - key_vrf[1] ( PIN key_vrf[1] ) + USE SIGNAL ;
END NETS
END DESIGN
