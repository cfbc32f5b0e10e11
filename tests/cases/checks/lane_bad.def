VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ec_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 63072 177120 ) ;
ROW ROW_0 asap7sc7p5t 19818 1080 N DO 589 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_received.u_macro fakeram_256x64 + FIXED ( 1080 1104 ) N ;
    - u_residual.u_macro fakeram_256x64 + FIXED ( 1080 20000 ) FN ;
    - u_correlation.u_macro fakeram_256x128 + FIXED ( 1080 92016 ) FN ;
    - g_hist\[0\].u_history.u_macro fakeram7_256x32 + FIXED ( 53632 1104 ) N + HALO 3000 3000 3000 3000 ;
    - ref_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
    - ref_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 21114 1080 ) N ;
    - u_request_sync.meta DFFHQNx1_ASAP7_75t_R + PLACED ( 22194 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20988 177078 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21132 177078 ) N ;
    - live_rx_data[0] + NET live_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25068 177078 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25212 42 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( ref_q\[0\] CLK ) ( u_request_sync.meta CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( ref_q\[1\] CLK ) ( ref_q\[0\] SE ) ( ref_q\[1\] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( ref_q\[0\] SI ) + USE SIGNAL ;
    - live_rx_data[0] ( PIN live_rx_data[0] ) ( ref_q\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
