# Broken floorplan for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 1850 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 20000 FS DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- bank_0.ram fakeregfile_64x64 + FIXED ( 10000 5000 ) N ;
- flop DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
- u_core_shift_roots.u_switch0.combine OR2x2_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
- chain_flop SDFHx1_ASAP7_75t_R + PLACED ( 85000 20000 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 50012 0 ) N ;
- dsp_uop[0] + NET dsp_uop[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M8 ( -40 0 ) ( 40 192 ) + PLACED ( 5000 40000 ) S ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 30000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 192 12 ) + PLACED ( 0 32000 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( flop CLK ) ( u_core_shift_roots.u_switch0.combine A ) ;
- dsp_uop[0] ( PIN dsp_uop[0] ) ( flop QN ) ;
- core_group_clock[0] ( u_core_shift_roots.u_switch0.combine Y ) ( chain_flop CLK ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain_flop SI ) ;
- scan_out[4] ( PIN scan_out[4] ) ( chain_flop QN ) ;
END NETS
END DESIGN
