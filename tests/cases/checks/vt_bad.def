VERSION 5.8 ;
DESIGN ec_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 63072 177120 ) ;
COMPONENTS 5 ;
    - u_a BUFx2_ASAP7_75t_SL + PLACED ( 20034 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 21114 1080 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 22194 1080 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 23274 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 19818 1080 ) N ;
END COMPONENTS
END DESIGN
