VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxu_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
- flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
- flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 5292 0 ) N ;
- decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
END COMPONENTS

END DESIGN
