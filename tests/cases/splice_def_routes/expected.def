VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1215 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 4320 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 4320 1080 ) ;
END SPECIALNETS
NETS 4 ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M4 ( 0 1212 ) ( 1143 * )
      NEW M3 ( 1143 1212 ) ( * 1215 )
      NEW M3 ( 1143 1212 ) VIA34
      NEW M2 ( 1143 1215 ) VIA23
      NEW M1 ( 1143 1215 ) VIA12 ;
    - n1 ( u_a Y ) ( u_b A )
      ( u_b B ) + USE SIGNAL
      + ROUTED M2 ( 1161 1377 ) ( 2223 * )
      NEW M3 ( 2223 1377 ) ( * 1431 )
      NEW M2 ( 2223 1431 ) ( 2277 * )
      NEW M2 ( 2223 1377 ) VIA23
      NEW M2 ( 2223 1431 ) VIA23
      NEW M1 ( 1161 1377 ) VIA12
      NEW M1 ( 2223 1377 ) VIA12
      NEW M1 ( 2277 1431 ) VIA12 ;
    - n2 ( u_b Y ) ( u_c A ) + USE SIGNAL
      + ROUTED M2 ( 2223 1161 ) ( 3267 * )
      NEW M1 ( 2223 1161 ) VIA12
      NEW M1 ( 3267 1161 ) VIA12 ;
    - out ( u_c Y ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - band u_a u_b u_c ;
END GROUPS
END DESIGN
