VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- inv_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- inv_1 INVx1_ASAP7_75t_SL + PLACED ( 1080 270 ) FS ;
- buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
- nand_0 NAND2x1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
- nand_1 NAND2x1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
END COMPONENTS
END DESIGN
