VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - fast1 BUFx2_ASAP7_75t_SL + PLACED ( 1350 0 ) FS ;
    - fast2 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) FS ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
END COMPONENTS
END DESIGN
