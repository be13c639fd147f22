# Case design with its register file past the top of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1_0 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_2_0 asap7sc7p5t 1080 1620 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_3_0 asap7sc7p5t 1080 1890 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_4_0 asap7sc7p5t 1080 2160 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_5_0 asap7sc7p5t 1080 2430 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_6_0 asap7sc7p5t 1080 2700 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_7_0 asap7sc7p5t 1080 2970 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_8_0 asap7sc7p5t 1080 3240 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_9_0 asap7sc7p5t 1080 3510 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_10_0 asap7sc7p5t 1080 3780 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_11_0 asap7sc7p5t 1080 4050 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_12_0 asap7sc7p5t 1080 4320 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_13_0 asap7sc7p5t 1080 4590 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_14_0 asap7sc7p5t 1080 4860 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_15_0 asap7sc7p5t 1080 5130 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_16_0 asap7sc7p5t 1080 5400 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_17_0 asap7sc7p5t 1080 5670 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_18_0 asap7sc7p5t 1080 5940 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_19_0 asap7sc7p5t 1080 6210 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_20_0 asap7sc7p5t 1080 6480 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_21_0 asap7sc7p5t 1080 6750 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_22_0 asap7sc7p5t 1080 7020 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_23_0 asap7sc7p5t 1080 7290 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_24_0 asap7sc7p5t 1080 7560 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_25_0 asap7sc7p5t 1080 7830 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_26_0 asap7sc7p5t 1080 8100 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_27_0 asap7sc7p5t 1080 8370 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_28_0 asap7sc7p5t 1080 8640 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_29_0 asap7sc7p5t 1080 8910 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_30_0 asap7sc7p5t 1080 9180 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_31_0 asap7sc7p5t 1080 9450 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_32_0 asap7sc7p5t 1080 9720 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_33_0 asap7sc7p5t 1080 9990 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_34_0 asap7sc7p5t 1080 10260 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_35_0 asap7sc7p5t 1080 10530 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_36_0 asap7sc7p5t 1080 10800 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_37_0 asap7sc7p5t 1080 11070 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_38_0 asap7sc7p5t 1080 11340 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_39_0 asap7sc7p5t 1080 11610 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_40_0 asap7sc7p5t 1080 11880 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_41_0 asap7sc7p5t 1080 12150 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_42_0 asap7sc7p5t 1080 12420 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_43_0 asap7sc7p5t 1080 12690 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_44_0 asap7sc7p5t 1080 12960 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_45_0 asap7sc7p5t 1080 13230 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_46_0 asap7sc7p5t 1080 13500 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_47_0 asap7sc7p5t 1080 13770 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_48_0 asap7sc7p5t 1080 14040 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_49_0 asap7sc7p5t 1080 14310 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_50_0 asap7sc7p5t 1080 14580 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_51_0 asap7sc7p5t 1080 14850 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_52_0 asap7sc7p5t 1080 15120 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_53_0 asap7sc7p5t 1080 15390 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_54_0 asap7sc7p5t 1080 15660 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_55_0 asap7sc7p5t 1080 15930 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_56_0 asap7sc7p5t 1080 16200 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_57_0 asap7sc7p5t 1080 16470 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_58_0 asap7sc7p5t 1080 16740 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_59_0 asap7sc7p5t 1080 17010 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_60_0 asap7sc7p5t 1080 17280 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_61_0 asap7sc7p5t 1080 17550 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_62_0 asap7sc7p5t 1080 17820 FS DO 330 BY 1 STEP 54 0 ;
TRACKS X 45 DO 555 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 416 STEP 48 LAYER M4 ;
COMPONENTS 2 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 5400 ) N ;
    - u_ram fakeregfile_32x46 + FIXED ( 2160 3984 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 10008 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 9504 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 9000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9460 -144 ) ( 9460 144 )
        + FIXED ( 10540 16000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9460 -144 ) ( 9460 144 )
        + FIXED ( 10540 4000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 16000 ) ( 20000 16000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 4000 ) ( 20000 4000 ) ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( u_ram rclk ) ( u_ram wclk ) + USE SIGNAL ;
    - d ( PIN d ) ( u_flop D ) + USE SIGNAL ;
    - q ( PIN q ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
