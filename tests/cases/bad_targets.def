# Too many SLVT cells, among fill and decaps that the counts leave out, and too little cell area for the targets checks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN raq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- fast_0 INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- fast_1 INVx2_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
- fast_2 INVx2_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
- fast_3 INVx2_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
- flop DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
- fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
- fill_2 FILLERxp5_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
- fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
- fill_4 FILLERxp5_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
- fill_5 FILLERxp5_ASAP7_75t_R + PLACED ( 1566 0 ) N ;
- decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
- decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 1836 270 ) FS ;
END COMPONENTS
END DESIGN
