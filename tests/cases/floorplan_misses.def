VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3623 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 97470 N DO 3623 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_top_stage.u_sram0.u_macro fakeram7_64x256 + FIXED ( 60000 40000 ) W ;
END COMPONENTS
PINS 2 ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -9 ) ( 120 9 )
        + PLACED ( 0 5000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -9 ) ( 0 9 )
        + PLACED ( 200000 80000 ) N ;
END PINS
NETS 2 ;
    - key_valid ( PIN key_valid ) + USE SIGNAL ;
    - res_valid ( PIN res_valid ) + USE SIGNAL ;
END NETS
END DESIGN
