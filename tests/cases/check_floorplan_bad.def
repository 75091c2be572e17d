# ==============================================================
# check_floorplan_bad.def   Faulty slice floorplan for the check
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pair_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 10260 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_sram_a fakeregfile_64x64 + FIXED ( 20000 5400 ) FN ;
    - u_sram_b fakeregfile_64x64 + FIXED ( 31000 5400 ) N ;
    - cell_in_halo BUFx2_ASAP7_75t_R + PLACED ( 30200 10260 ) FS ;
    - flop_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - flop_loose SDFHx1_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - flop_one SDFHx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
END COMPONENTS
PINS 5 ;
    - fclk + NET fclk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 59988 30012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 59988 31020 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 59988 32028 ) N ;
    - scan_out + NET scan_link + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 59988 33036 ) N ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 59988 20004 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M3 36 ( 5004 0 ) ( 5004 12000 ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - fclk ( PIN fclk ) ( flop_plain CLK ) ( flop_loose CLK ) ( flop_one CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_loose SE ) ( flop_one SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( flop_one SI ) + USE SIGNAL ;
    - scan_link ( flop_one QN ) ( PIN scan_out ) + USE SIGNAL ;
    - core0_req_valid ( PIN core0_req_valid ) ( cell_in_halo A ) + USE SIGNAL ;
END NETS
END DESIGN
