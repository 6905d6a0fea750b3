VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lahn_mxu ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 158000 411300 ) ;

ROW ROW_0 asap7sc7p5t 19818 1080 N DO 125 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 410940 N DO 2900 BY 1 STEP 54 0 ;

TRACKS X 9 DO 4388 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 11425 STEP 36 LAYER M3 ;
TRACKS X 9 DO 4388 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 8568 STEP 48 LAYER M4 ;
TRACKS X 12 DO 3291 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 8568 STEP 48 LAYER M5 ;

COMPONENTS 11 ;
- u_input_buffer/u_bank_0/u_sram fakeram_256x128 + PLACED ( 1080 1104 ) N ;
- u_input_buffer/u_bank_1/u_sram fakeram_256x128 + PLACED ( 28620 1104 ) N ;
- u_input_buffer/u_bank_2/u_sram fakeram_256x128 + PLACED ( 56160 1104 ) N ;
- u_input_buffer/u_bank_3/u_sram fakeram_256x128 + PLACED ( 83700 1104 ) N ;
- u_input_buffer/u_bank_4/u_sram fakeram_256x128 + PLACED ( 111240 1104 ) N ;
- u_input_buffer/u_bank_5/u_sram fakeram_256x128 + PLACED ( 138780 1104 ) N ;
- u_band_0 mxu_band + PLACED ( 1080 119904 ) N ;
- u_band_1 mxu_band + PLACED ( 1080 192768 ) N ;
- u_band_2 mxu_band + PLACED ( 1080 265632 ) N ;
- u_band_3 mxu_band + PLACED ( 1080 338496 ) N ;
- cell_0 NAND2xp5_ASAP7_75t_R + PLACED ( 50004 100170 ) N ;
END COMPONENTS

PINS 5 ;
- op_tdata[0] + NET op_tdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 0 ) N ;
- res_tdata[0] + NET res_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 158000 50000 ) N ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 100000 ) N ;
- apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 101000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 102000 ) N ;
END PINS

END DESIGN
