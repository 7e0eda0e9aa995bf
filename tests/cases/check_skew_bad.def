VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN novara_rpl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 16200 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_root BUFx4_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
- u_near BUFx4_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
- u_far_1 BUFx2_ASAP7_75t_R + PLACED ( 3240 5400 ) N ;
- u_far_2 BUFx2_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
- u_far_3 BUFx2_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
- u_far_4 BUFx2_ASAP7_75t_R + PLACED ( 6480 5400 ) N ;
- u_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 8100 ) N ;
- u_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 8100 ) N ;
- u_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 8100 ) N ;
- u_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 8100 8100 ) N ;
- u_flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 10800 ) N ;
- u_flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 10800 ) N ;
- u_flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 10800 ) N ;
- u_flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 8100 10800 ) N ;
- u_ring_root BUFx4_ASAP7_75t_R + PLACED ( 1080 13500 ) N ;
- u_ring_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 13500 ) N ;
- u_ring_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 13500 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 2700 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 13500 ) N ;
END PINS
NETS 19 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK ;
- root ( u_root Y ) ( u_near A ) ( u_far_1 A ) + USE CLOCK ;
- near ( u_near Y ) ( u_flop_0 CLK ) ( u_flop_1 CLK ) ( u_flop_2 CLK ) ( u_flop_3 CLK ) + USE CLOCK ;
- far_1 ( u_far_1 Y ) ( u_far_2 A ) + USE CLOCK ;
- far_2 ( u_far_2 Y ) ( u_far_3 A ) + USE CLOCK ;
- far_3 ( u_far_3 Y ) ( u_far_4 A ) + USE CLOCK ;
- far_4 ( u_far_4 Y ) ( u_flop_4 CLK ) ( u_flop_5 CLK ) ( u_flop_6 CLK ) ( u_flop_7 CLK ) + USE CLOCK ;
- data_0 ( u_flop_0 QN ) ( u_flop_4 D ) ;
- data_1 ( u_flop_1 QN ) ( u_flop_5 D ) ;
- data_2 ( u_flop_2 QN ) ( u_flop_6 D ) ;
- data_3 ( u_flop_3 QN ) ( u_flop_7 D ) ;
- data_4 ( u_flop_4 QN ) ( u_flop_0 D ) ;
- data_5 ( u_flop_5 QN ) ( u_flop_1 D ) ;
- data_6 ( u_flop_6 QN ) ( u_flop_2 D ) ;
- data_7 ( u_flop_7 QN ) ( u_flop_3 D ) ;
- ring_clk ( PIN ring_clk ) ( u_ring_root A ) + USE CLOCK ;
- ring ( u_ring_root Y ) ( u_ring_flop_0 CLK ) ( u_ring_flop_1 CLK ) + USE CLOCK ;
- ring_data_0 ( u_ring_flop_0 QN ) ( u_ring_flop_1 D ) ;
- ring_data_1 ( u_ring_flop_1 QN ) ( u_ring_flop_0 D ) ;
END NETS
END DESIGN
