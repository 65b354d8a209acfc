VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1620 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 270 270 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 432 270 ) N ;
    - u_first\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 756 270 ) N ;
    - u_second\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 756 540 ) FS ;
    - output2 BUFx2_ASAP7_75t_R + PLACED ( 432 810 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 1620 810 ) N ;
    - spare_g00_flop SDFHx2_ASAP7_75t_R + FIXED ( 270 1080 ) FS ;
    - spare_g00_00 INVx2_ASAP7_75t_SL + FIXED ( 1728 1080 ) FS ;
    - spare_g00_tie0 TIELOx1_ASAP7_75t_SL + FIXED ( 1998 1080 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 1020 1560 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 540 1560 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 1500 1560 ) N ;
    - tx[0] + NET tx[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 540 60 ) N ;
    - rx[0] + NET rx[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -60 ) ( 12 60 )
        + PLACED ( 2100 60 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 1350 810 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_first\[0\]$_DFF_P_ CLK ) ( u_second\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( u_first\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - first_q ( u_first\[0\]$_DFF_P_ QN ) ( u_second\[0\]$_DFF_P_ SI ) ( u_second\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - second_q ( u_second\[0\]$_DFF_P_ QN ) ( output2 A ) ( _1_ A ) + USE SIGNAL ;
    - scan_out[0] ( output2 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - tx[0] ( _1_ Y ) ( PIN tx[0] ) + USE SIGNAL ;
    - spare_g00_tie0_low ( spare_g00_tie0 L ) ( spare_g00_00 A ) ( spare_g00_flop CLK ) ( spare_g00_flop D ) ( spare_g00_flop SE ) ( spare_g00_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
