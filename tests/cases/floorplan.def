# Case lane
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 13824 19170 ) ;
ROW ROW_0_0 asap7sc7p5t 1080 1080 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 9396 1080 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_1_0 asap7sc7p5t 1080 1350 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 9396 1350 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_2_0 asap7sc7p5t 1080 1620 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 9396 1620 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_3_0 asap7sc7p5t 1080 1890 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 9396 1890 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_4_0 asap7sc7p5t 1080 2160 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 9396 2160 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_5_0 asap7sc7p5t 1080 2430 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 9396 2430 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_6_0 asap7sc7p5t 1080 2700 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 9396 2700 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_7_0 asap7sc7p5t 1080 2970 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_7_1 asap7sc7p5t 9396 2970 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_8_0 asap7sc7p5t 1080 3240 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_8_1 asap7sc7p5t 9396 3240 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_9_0 asap7sc7p5t 1080 3510 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_9_1 asap7sc7p5t 9396 3510 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_10_0 asap7sc7p5t 1080 3780 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_10_1 asap7sc7p5t 9396 3780 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_11_0 asap7sc7p5t 1080 4050 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_11_1 asap7sc7p5t 9396 4050 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_12_0 asap7sc7p5t 1080 4320 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_12_1 asap7sc7p5t 9396 4320 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_13_0 asap7sc7p5t 1080 4590 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_13_1 asap7sc7p5t 9396 4590 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_14_0 asap7sc7p5t 1080 4860 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_14_1 asap7sc7p5t 9396 4860 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_15_0 asap7sc7p5t 1080 5130 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_15_1 asap7sc7p5t 9396 5130 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_16_0 asap7sc7p5t 1080 5400 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_16_1 asap7sc7p5t 9396 5400 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_17_0 asap7sc7p5t 1080 5670 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_17_1 asap7sc7p5t 9396 5670 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_18_0 asap7sc7p5t 1080 5940 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_18_1 asap7sc7p5t 9396 5940 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_19_0 asap7sc7p5t 1080 6210 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_19_1 asap7sc7p5t 9396 6210 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_20_0 asap7sc7p5t 1080 6480 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_20_1 asap7sc7p5t 9396 6480 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_21_0 asap7sc7p5t 1080 6750 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_21_1 asap7sc7p5t 9396 6750 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_22_0 asap7sc7p5t 1080 7020 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_22_1 asap7sc7p5t 9396 7020 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_23_0 asap7sc7p5t 1080 7290 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_23_1 asap7sc7p5t 9396 7290 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_24_0 asap7sc7p5t 1080 7560 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_24_1 asap7sc7p5t 9396 7560 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_25_0 asap7sc7p5t 1080 7830 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_25_1 asap7sc7p5t 9396 7830 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_26_0 asap7sc7p5t 1080 8100 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_26_1 asap7sc7p5t 9396 8100 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_27_0 asap7sc7p5t 1080 8370 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_27_1 asap7sc7p5t 9396 8370 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_28_0 asap7sc7p5t 1080 8640 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_28_1 asap7sc7p5t 9396 8640 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_29_0 asap7sc7p5t 1080 8910 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_29_1 asap7sc7p5t 9396 8910 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_30_0 asap7sc7p5t 1080 9180 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_30_1 asap7sc7p5t 9396 9180 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_31_0 asap7sc7p5t 1080 9450 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_31_1 asap7sc7p5t 9396 9450 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_32_0 asap7sc7p5t 1080 9720 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_32_1 asap7sc7p5t 9396 9720 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_33_0 asap7sc7p5t 1080 9990 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_33_1 asap7sc7p5t 9396 9990 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_34_0 asap7sc7p5t 1080 10260 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_34_1 asap7sc7p5t 9396 10260 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_35_0 asap7sc7p5t 1080 10530 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_35_1 asap7sc7p5t 9396 10530 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_36_0 asap7sc7p5t 1080 10800 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_36_1 asap7sc7p5t 9396 10800 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_37_0 asap7sc7p5t 1080 11070 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_37_1 asap7sc7p5t 9396 11070 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_38_0 asap7sc7p5t 1080 11340 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_38_1 asap7sc7p5t 9396 11340 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_39_0 asap7sc7p5t 1080 11610 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_39_1 asap7sc7p5t 9396 11610 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_40_0 asap7sc7p5t 1080 11880 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_40_1 asap7sc7p5t 9396 11880 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_41_0 asap7sc7p5t 1080 12150 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_41_1 asap7sc7p5t 9396 12150 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_42_0 asap7sc7p5t 1080 12420 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_42_1 asap7sc7p5t 9396 12420 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_43_0 asap7sc7p5t 1080 12690 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_43_1 asap7sc7p5t 9396 12690 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_44_0 asap7sc7p5t 1080 12960 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_44_1 asap7sc7p5t 9396 12960 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_45_0 asap7sc7p5t 1080 13230 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_45_1 asap7sc7p5t 9396 13230 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_46_0 asap7sc7p5t 1080 13500 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_46_1 asap7sc7p5t 9396 13500 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_47_0 asap7sc7p5t 1080 13770 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_47_1 asap7sc7p5t 9396 13770 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_48_0 asap7sc7p5t 1080 14040 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_48_1 asap7sc7p5t 9396 14040 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_49_0 asap7sc7p5t 1080 14310 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_49_1 asap7sc7p5t 9396 14310 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_50_0 asap7sc7p5t 1080 14580 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_50_1 asap7sc7p5t 9396 14580 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_51_0 asap7sc7p5t 1080 14850 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_51_1 asap7sc7p5t 9396 14850 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_52_0 asap7sc7p5t 1080 15120 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_52_1 asap7sc7p5t 9396 15120 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_53_0 asap7sc7p5t 1080 15390 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_53_1 asap7sc7p5t 9396 15390 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_54_0 asap7sc7p5t 1080 15660 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_54_1 asap7sc7p5t 9396 15660 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_55_0 asap7sc7p5t 1080 15930 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_55_1 asap7sc7p5t 9396 15930 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_56_0 asap7sc7p5t 1080 16200 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_56_1 asap7sc7p5t 9396 16200 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_57_0 asap7sc7p5t 1080 16470 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_57_1 asap7sc7p5t 9396 16470 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_58_0 asap7sc7p5t 1080 16740 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_58_1 asap7sc7p5t 9396 16740 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_59_0 asap7sc7p5t 1080 17010 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_59_1 asap7sc7p5t 9396 17010 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_60_0 asap7sc7p5t 1080 17280 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_60_1 asap7sc7p5t 9396 17280 FS DO 62 BY 1 STEP 54 0 ;
ROW ROW_61_0 asap7sc7p5t 1080 17550 N DO 1 BY 1 STEP 54 0 ;
ROW ROW_61_1 asap7sc7p5t 9396 17550 N DO 62 BY 1 STEP 54 0 ;
ROW ROW_62_0 asap7sc7p5t 1080 17820 FS DO 1 BY 1 STEP 54 0 ;
ROW ROW_62_1 asap7sc7p5t 9396 17820 FS DO 62 BY 1 STEP 54 0 ;
TRACKS X 45 DO 384 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 399 STEP 48 LAYER M4 ;
COMPONENTS 9 ;
    - u_ram fakeregfile_32x46 + FIXED ( 2214 1104 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 9396 2160 ) N ;
    - u_out0 BUFx2_ASAP7_75t_R + PLACED ( 12096 2160 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 10800 4860 ) N ;
    - u_out1 BUFx2_ASAP7_75t_R + PLACED ( 12096 4860 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 9396 7560 ) N ;
    - u_out2 BUFx2_ASAP7_75t_R + PLACED ( 12096 7560 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 10800 10260 ) N ;
    - u_out3 BUFx2_ASAP7_75t_R + PLACED ( 12096 10260 ) N ;
END COMPONENTS
PINS 14 ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 9504 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 1200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 2640 ) N ;
    - rd_data[0] + NET rd_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 4080 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 5520 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 6960 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 8400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 9840 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 11280 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 12720 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 14160 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 13782 15600 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -6912 -144 ) ( 6912 144 )
        + FIXED ( 6912 16000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -6912 -144 ) ( 6912 144 )
        + FIXED ( 6912 4000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 16000 ) ( 13824 16000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 4000 ) ( 13824 4000 ) ;
END SPECIALNETS
NETS 15 ;
    - clk ( PIN clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ( u_ram rclk ) ( u_ram wclk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop0 SE ) ( u_flop1 SE ) ( u_flop2 SE ) ( u_flop3 SE ) + USE SIGNAL ;
    - rx_valid ( PIN rx_valid ) ( u_flop0 D ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in[0] ) ( u_flop0 SI ) + USE SIGNAL ;
    - flop_0 ( u_flop0 QN ) ( u_out0 A ) ( u_flop1 D ) + USE SIGNAL ;
    - scan_out_0 ( u_out0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in_1 ( PIN scan_in[1] ) ( u_flop1 SI ) + USE SIGNAL ;
    - flop_1 ( u_flop1 QN ) ( u_out1 A ) ( u_flop2 D ) + USE SIGNAL ;
    - scan_out_1 ( u_out1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in_2 ( PIN scan_in[2] ) ( u_flop2 SI ) + USE SIGNAL ;
    - flop_2 ( u_flop2 QN ) ( u_out2 A ) ( u_flop3 D ) + USE SIGNAL ;
    - scan_out_2 ( u_out2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in_3 ( PIN scan_in[3] ) ( u_flop3 SI ) + USE SIGNAL ;
    - flop_3 ( u_flop3 QN ) ( u_out3 A ) ( PIN rd_data[0] ) + USE SIGNAL ;
    - scan_out_3 ( u_out3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
