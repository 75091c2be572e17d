VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 24 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - FILLER_0_40 FILLER_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - FILLER_1_40 FILLER_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_b NAND2x1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
    - u_c NOR2x1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_d AO21x1_ASAP7_75t_R + PLACED ( 756 0 ) N ;
    - u_e BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_f AND2x2_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
    - u_g OR2x2_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - u_h INVx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_i NAND2x1_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
    - u_j NOR2x1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_k AO21x1_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
    - u_l BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_m AND2x2_ASAP7_75t_R + PLACED ( 1404 270 ) FS ;
    - u_n OR2x2_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
    - u_o INVx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - u_p NAND2x1_ASAP7_75t_R + PLACED ( 324 540 ) N ;
    - u_q DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_r DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - spare_0_0_NAND2x1 NAND2x1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - spare_0_1_SDFHx1 SDFHx1_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
END COMPONENTS
END DESIGN
