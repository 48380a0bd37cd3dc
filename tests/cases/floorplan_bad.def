VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spmv_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1125 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1125 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1015 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
  - gen_weight\[0\].u_collar.u_sram.u_macro fakeram7_128x64 + FIXED ( 20000 10000 ) S ;
  - misplaced_inverter INVx1_ASAP7_75t_R + PLACED ( 19700 12000 ) N ;
END COMPONENTS
PINS 3 ;
  - wt_data[0] + NET wt_data[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -200 ) ( 12 200 ) + PLACED ( 30000 200 ) N ;
  - sum_valid + NET sum_valid + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M3 ( -200 -9 ) ( 200 9 ) + PLACED ( 64800 20000 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M7 ( -16 -200 ) ( 16 200 ) + PLACED ( 208 200 ) N ;
END PINS
SPECIALNETS 1 ;
  - VDD ( * VDD ) + USE POWER
    + ROUTED M7 32 + SHAPE STRIPE ( 400 2000 ) ( 400 38000 ) ;
END SPECIALNETS
NETS 3 ;
  - wt_data[0] ( PIN wt_data[0] ) ;
  - sum_valid ( PIN sum_valid ) ;
  - scan_in[0] ( PIN scan_in[0] ) ;
END NETS
END DESIGN
