VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN novara_rpl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- TAP_0 TAPCELL_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- u_cell_0 INVx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
- u_cell_1 INVx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
- u_cell_2 NAND2xp33_ASAP7_75t_R + PLACED ( 432 0 ) N ;
- u_cell_3 NOR2xp33_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- u_cell_4 BUFx2_ASAP7_75t_L + PLACED ( 864 0 ) N ;
- u_cell_5 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- u_cell_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 324 270 ) FS ;
- u_cell_7 NAND2xp33_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
- u_cell_8 NAND2xp33_ASAP7_75t_SL + PLACED ( 216 540 ) N ;
- u_cell_9 INVx1_ASAP7_75t_SL + PLACED ( 432 540 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 594 540 ) N ;
- FILLER_1 DECAPx1_ASAP7_75t_SL + PLACED ( 648 540 ) N ;
- FILLER_2 DECAPx1_ASAP7_75t_R + PLACED ( 810 540 ) N ;
END COMPONENTS
END DESIGN
