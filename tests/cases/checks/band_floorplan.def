VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxu_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140400 70200 ) ;

ROW ROW_0 asap7sc7p5t 19818 1080 N DO 1865 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 1080 68850 FS DO 2560 BY 1 STEP 54 0 ;

TRACKS X 9 DO 3900 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1950 STEP 36 LAYER M3 ;
TRACKS X 9 DO 3900 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1462 STEP 48 LAYER M4 ;
TRACKS X 12 DO 2925 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1462 STEP 48 LAYER M5 ;

COMPONENTS 15 ;
- u_bank_0/u_sram fakeram7_128x64 + PLACED ( 1080 1104 ) FN ;
- u_bank_1/u_sram fakeram7_128x64 + PLACED ( 1080 28080 ) FN ;
- u_bank_2/u_sram fakeram7_128x64 + PLACED ( 122580 1104 ) N ;
- u_bank_3/u_sram fakeram7_128x64 + PLACED ( 122580 28080 ) N ;
- scan_0 SDFHx1_ASAP7_75t_R + PLACED ( 40014 35100 ) N ;
- scan_1 SDFHx1_ASAP7_75t_R + PLACED ( 50004 35100 ) N ;
- scan_2 SDFHx1_ASAP7_75t_R + PLACED ( 59994 35100 ) N ;
- scan_3 SDFHx1_ASAP7_75t_R + PLACED ( 69984 35100 ) N ;
- scan_4 SDFHx1_ASAP7_75t_R + PLACED ( 79974 35100 ) N ;
- scan_5 SDFHx1_ASAP7_75t_R + PLACED ( 89964 35100 ) N ;
- scan_6 SDFHx1_ASAP7_75t_R + PLACED ( 99954 35100 ) N ;
- scan_path_0 INVx1_ASAP7_75t_R + PLACED ( 95040 35100 ) N ;
- logic_0 INVx1_ASAP7_75t_R + PLACED ( 95040 35370 ) FS ;
- logic_1 BUFx2_ASAP7_75t_R + PLACED ( 96012 35370 ) FS ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
END COMPONENTS

PINS 20 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 30000 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 31000 ) N ;
- ctl_tile_start + NET ctl_tile_start + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 32000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 33000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 34000 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 35000 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 36000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 37000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 38000 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 39000 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 40000 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 41000 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 42000 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 43000 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 0 44000 ) N ;
- col_in_act[0] + NET col_in_act[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30000 0 ) N ;
- col_out_act[0] + NET col_out_act[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30000 70200 ) S ;
- col_in_wt[0] + NET col_in_wt[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30400 0 ) N ;
- col_out_wt[0] + NET col_out_wt[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 30400 70200 ) S ;
- sum_data[0] + NET sum_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -200 -12 ) ( 0 12 ) + PLACED ( 140400 35000 ) N ;
END PINS

NETS 17 ;
- core_clk ( PIN core_clk ) ( scan_0 CLK ) ( scan_1 CLK ) ( scan_2 CLK ) ( scan_3 CLK ) ( scan_4 CLK ) ( scan_5 CLK ) ( scan_6 CLK ) ;
- test_mode ( PIN test_mode ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_0 SI ) ;
- scan_in[1] ( PIN scan_in[1] ) ( scan_1 SI ) ;
- scan_in[2] ( PIN scan_in[2] ) ( scan_2 SI ) ;
- scan_in[3] ( PIN scan_in[3] ) ( scan_3 SI ) ;
- scan_in[4] ( PIN scan_in[4] ) ( scan_4 SI ) ;
- scan_in[5] ( PIN scan_in[5] ) ( scan_5 SI ) ;
- scan_0_q ( scan_0 QN ) ( scan_path_0 A ) ( logic_0 A ) ;
- scan_6_si ( scan_path_0 Y ) ( scan_6 SI ) ;
- logic_0_y ( logic_0 Y ) ( logic_1 A ) ;
- logic_1_y ( logic_1 Y ) ( scan_6 D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_6 QN ) ;
- scan_out[1] ( PIN scan_out[1] ) ( scan_1 QN ) ;
- scan_out[2] ( PIN scan_out[2] ) ( scan_2 QN ) ;
- scan_out[3] ( PIN scan_out[3] ) ( scan_3 QN ) ;
- scan_out[4] ( PIN scan_out[4] ) ( scan_4 QN ) ;
- scan_out[5] ( PIN scan_out[5] ) ( scan_5 QN ) ;
END NETS

END DESIGN
