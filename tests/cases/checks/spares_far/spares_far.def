VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 18360 ) ;
ROW ROW_N asap7sc7p5t 1080 1080 N DO 1000 BY 30 STEP 54 540 ;
ROW ROW_FS asap7sc7p5t 1080 1350 FS DO 1000 BY 30 STEP 54 540 ;
COMPONENTS 35 ;
    - spare_000_inv INVx2_ASAP7_75t_R + FIXED ( 5400 3780 ) N ;
    - spare_000_buf BUFx2_ASAP7_75t_R + FIXED ( 5616 3780 ) N ;
    - spare_000_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 5886 3780 ) N ;
    - spare_000_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 6210 3780 ) N ;
    - spare_000_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 6534 3780 ) N ;
    - spare_000_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 6858 3780 ) N ;
    - spare_000_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 7182 3780 ) N ;
    - spare_000_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 7614 3780 ) N ;
    - spare_000_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 8046 3780 ) N ;
    - spare_000_mux2 AO22x1_ASAP7_75t_R + FIXED ( 8694 3780 ) N ;
    - spare_000_and2 AND2x2_ASAP7_75t_R + FIXED ( 9180 3780 ) N ;
    - spare_000_flop SDFHx1_ASAP7_75t_R + FIXED ( 9504 3780 ) N ;
    - spare_000_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 10854 3780 ) N ;
    - spare_000_tielo TIELOx1_ASAP7_75t_R + FIXED ( 11016 3780 ) N ;
    - spare_001_inv INVx2_ASAP7_75t_R + FIXED ( 40500 11880 ) N ;
    - spare_001_buf BUFx2_ASAP7_75t_R + FIXED ( 40716 11880 ) N ;
    - spare_001_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 40986 11880 ) N ;
    - spare_001_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 41310 11880 ) N ;
    - spare_001_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 41634 11880 ) N ;
    - spare_001_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 41958 11880 ) N ;
    - spare_001_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 42282 11880 ) N ;
    - spare_001_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 42714 11880 ) N ;
    - spare_001_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 43146 11880 ) N ;
    - spare_001_mux2 AO22x1_ASAP7_75t_R + FIXED ( 43794 11880 ) N ;
    - spare_001_and2 AND2x2_ASAP7_75t_R + FIXED ( 44280 11880 ) N ;
    - spare_001_flop SDFHx1_ASAP7_75t_R + FIXED ( 44604 11880 ) N ;
    - spare_001_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 45954 11880 ) N ;
    - spare_001_tielo TIELOx1_ASAP7_75t_R + FIXED ( 46116 11880 ) N ;
    - u_core.count_q_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 5400 ) N ;
    - u_core.far_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 16740 ) N ;
    - u_core.sum_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 7020 2970 ) FS ;
    - u_regs.mode_q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 45360 12150 ) FS ;
    - u_regs.mode_q_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 37800 11610 ) FS ;
    - u_core.next_0 NAND2xp33_ASAP7_75t_R + PLACED ( 27000 16200 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
