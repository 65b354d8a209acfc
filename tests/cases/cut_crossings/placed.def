VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cuts ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
TRACKS Y 100 DO 50 STEP 200 LAYER M2 ;
TRACKS Y 100 DO 25 STEP 400 LAYER M4 ;
TRACKS Y 100 DO 20 STEP 500 LAYER M6 ;
COMPONENTS 5 ;
- u_blk blk + FIXED ( 8000 6000 ) FN ;
- u_a.gate NAND2xp33_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_b.inv INVx1_ASAP7_75t_R + PLACED ( 15000 1080 ) N ;
- u_c.inv INVx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
- buf1 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
PINS 1 ;
- in + NET in + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 0 5000 ) N ;
END PINS
NETS 4 ;
- in ( PIN in ) ( u_a.gate A ) + USE SIGNAL ;
- long ( u_a.gate Y ) ( u_b.inv A ) + USE SIGNAL ;
- blk_out ( u_blk out ) ( buf1 A ) + USE SIGNAL ;
- buffered ( buf1 Y ) ( u_c.inv A ) + USE SIGNAL ;
END NETS
END DESIGN
