VERSION 5.8 ;
DESIGN griffin_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 480384 286960 ) ;
COMPONENTS 8 ;
    - u_est ec_estimator + FIXED ( 233280 30240 ) N ;
    - u_lane0 ec_lane + FIXED ( 50112 30240 ) N ;
    - u_lane1 ec_lane + FIXED ( 141696 30240 ) N ;
    - u_lane2 ec_lane + FIXED ( 304992 30240 ) N ;
    - u_lane3 ec_lane + FIXED ( 390096 30240 ) N ;
    - u_snapshot.g_macro\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 6048 30240 ) FN ;
    - u_snapshot.g_macro\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 6048 118272 ) FN ;
    - u_snapshot.g_macro\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 26784 30240 ) FN ;
END COMPONENTS
END DESIGN
