# ==============================================================
# case.def   Untied spare input, two flops, one far from a leaf
# ==============================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39960 28080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 740 BY 1 STEP 54 0 ;

COMPONENTS 27 ;
    - u_regfile fakeregfile_64x64 + FIXED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 9720 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 9720 270 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 9774 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 9774 270 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 9828 0 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 16200 2700 ) N ;
    - spare_0_0_INVx1 INVx1_ASAP7_75t_R + PLACED ( 18252 2700 ) N ;
    - spare_0_1_NAND2x1 NAND2x1_ASAP7_75t_R + PLACED ( 20304 2700 ) N ;
    - spare_0_2_AO32x1 AO32x1_ASAP7_75t_R + PLACED ( 22356 2700 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_R + PLACED ( 16200 13500 ) N ;
    - spare_1_0_INVx1 INVx1_ASAP7_75t_R + PLACED ( 18252 13500 ) N ;
    - spare_1_1_NAND2x1 NAND2x1_ASAP7_75t_R + PLACED ( 20304 13500 ) N ;
    - spare_f0_tie TIELOx1_ASAP7_75t_R + PLACED ( 16200 5400 ) N ;
    - spare_f0_SDFHx1 SDFHx1_ASAP7_75t_R + PLACED ( 18252 5400 ) N ;
    - spare_f1_tie TIELOx1_ASAP7_75t_R + PLACED ( 33480 24300 ) N ;
    - spare_f1_SDFHx1 SDFHx1_ASAP7_75t_R + PLACED ( 35532 24300 ) N ;
    - clkbuf_0_fclk BUFx4_ASAP7_75t_R + PLACED ( 27000 13500 ) N ;
    - clkbuf_leaf_0_fclk BUFx4_ASAP7_75t_R + PLACED ( 33480 21600 ) N ;
    - clkbuf_leaf_1_fclk BUFx4_ASAP7_75t_R + PLACED ( 16200 8100 ) N ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 30240 18900 ) FS ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 33480 18900 ) FS ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 36720 18900 ) FS ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 8100 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 24300 5400 ) N ;
    - u_and AND2x2_ASAP7_75t_R + PLACED ( 24300 13500 ) N ;
    - u_unplaced INVx1_ASAP7_75t_R ;
END COMPONENTS

PINS 1 ;
    - fclk + NET fclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 39918 14040 ) N ;
END PINS

NETS 13 ;
    - fclk ( PIN fclk ) ( clkbuf_0_fclk A ) + USE CLOCK ;
    - clknet_0_fclk ( clkbuf_0_fclk Y ) ( clkbuf_leaf_0_fclk A ) ( clkbuf_leaf_1_fclk A ) + USE CLOCK ;
    - clknet_leaf_0_fclk ( clkbuf_leaf_0_fclk Y ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) + USE CLOCK ;
    - clknet_leaf_1_fclk ( clkbuf_leaf_1_fclk Y ) ( r3 CLK ) + USE CLOCK ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_0_INVx1 A ) ( spare_0_1_NAND2x1 A ) ( spare_0_2_AO32x1 A1 )
      ( spare_0_2_AO32x1 A2 ) ( spare_0_2_AO32x1 A3 ) ( spare_0_2_AO32x1 B1 ) ( spare_0_2_AO32x1 B2 ) ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_0_INVx1 A ) ( spare_1_1_NAND2x1 A ) ( spare_1_1_NAND2x1 B ) ;
    - spare_f0_low ( spare_f0_tie L ) ( spare_f0_SDFHx1 D ) ( spare_f0_SDFHx1 SE ) ( spare_f0_SDFHx1 SI )
      ( spare_f0_SDFHx1 CLK ) ;
    - spare_f1_low ( spare_f1_tie L ) ( spare_f1_SDFHx1 D ) ( spare_f1_SDFHx1 SE ) ( spare_f1_SDFHx1 SI )
      ( spare_f1_SDFHx1 CLK ) ;
    - r0_q ( r0 QN ) ( u_inv A ) ;
    - r1_q ( r1 QN ) ( u_and B ) ;
    - stray ( u_inv Y ) ( spare_0_1_NAND2x1 B ) ;
    - spare_out ( spare_1_1_NAND2x1 Y ) ( u_and A ) ;
    - logic_out ( u_and Y ) ( r3 D ) ;
END NETS

END DESIGN
