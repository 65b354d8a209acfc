VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - launch SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 1350 0 ) FS ;
    - hold2 HB4xp67_ASAP7_75t_R + PLACED ( 1728 0 ) FS ;
    - hold3 HB4xp67_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
    - capture SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( launch CLK ) ( capture CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( hold1 A ) + USE SIGNAL ;
    - held1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - held2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - held3 ( hold3 Y ) ( launch D ) + USE SIGNAL ;
    - launch_q ( launch QN ) ( capture D ) ( capture SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( launch SE ) ( capture SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( launch SI ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
    - q ( PIN q ) ( PIN scan_out ) ( capture QN ) + USE SIGNAL ;
END NETS
END DESIGN
