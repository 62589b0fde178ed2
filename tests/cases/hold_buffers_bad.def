# Clock tree with too many hold buffers for the hold-buffer check: one of each name that the check counts
# (hold<N> from hold repair, eco_hold<N> and eco_capture<N> from the ECO's mending), so that the case is
# under the limit if any one name is not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 540 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- clkbuf_0_clk BUFx12_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2214 0 ) N ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 1350 270 ) FS ;
- logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 3564 0 ) N ;
- logic_1 NAND2xp5_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
- eco_hold1 BUFx2_ASAP7_75t_R + PLACED ( 2970 270 ) FS ;
- eco_capture0 BUFx2_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 3996 0 ) N ;
- fill FILLER_ASAP7_75t_R + PLACED ( 3996 270 ) FS ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 2160 0 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
- clk_leaf ( clkbuf_0_clk Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) + USE CLOCK ;
- q_0 ( flop_0 QN ) ( logic_0 A ) ( logic_0 B ) ;
- d_1 ( logic_0 Y ) ( hold1 A ) ;
- net1 ( hold1 Y ) ( eco_hold1 A ) ;
- net2 ( eco_hold1 Y ) ( eco_capture0 A ) ;
- net3 ( eco_capture0 Y ) ( flop_1 D ) ;
- q_2 ( flop_2 QN ) ( logic_1 A ) ( logic_1 B ) ( flop_3 D ) ;
END NETS
END DESIGN
