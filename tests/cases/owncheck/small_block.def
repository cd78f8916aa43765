# Five cells on a block without a clock tree: mostly SLVT, one large hold
# buffer, and a core that is nearly empty
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- flop0 SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- flop1 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
- flop2 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
- flop3 SDFHx1_ASAP7_75t_R + PLACED ( 4050 0 ) N ;
- hold1 BUFx24_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- d + NET d + DIRECTION INPUT + USE SIGNAL ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) + USE SIGNAL ;
- d ( PIN d ) ( hold1 A ) + USE SIGNAL ;
- d_held ( hold1 Y ) ( flop0 D ) ( flop0 SI ) + USE SIGNAL ;
- q0 ( flop0 QN ) ( flop1 D ) ( flop1 SI ) + USE SIGNAL ;
- q1 ( flop1 QN ) ( flop2 D ) ( flop2 SI ) + USE SIGNAL ;
- q2 ( flop2 QN ) ( flop3 D ) ( flop3 SI ) + USE SIGNAL ;
- q ( flop3 QN ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
