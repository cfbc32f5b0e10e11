VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN griffin_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 219240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_snapshot.u_macro0 fakeram_256x128 + FIXED ( 6048 30240 ) FN ;
END COMPONENTS
PINS 3 ;
    - fe_ref_data[0] + NET fe_ref_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 20048 64 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -64 ) ( 16 64 )
        + FIXED ( 179984 64 ) N ;
    - cfg_in_valid + NET cfg_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -64 ) ( 16 64 )
        + FIXED ( 1200 64 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
