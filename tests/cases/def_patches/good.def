VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN patch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 3 ;
    - u_a/n\[1\] ( u_a/b0 Y ) ( u_a/b1 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) VIA23
      NEW M2 ( 3000 2000 ) RECT ( -23 -9 0 9 )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - n2 ( b2 Y ) ( b3 A ) + USE SIGNAL
      + ROUTED M2 TAPER ( 500 600 ) RECT ( 0 -9 19 9 )
      NEW M4 ( 500 600 0 ) ( 900 * ) ;
    - n3 ( b4 Y ) ( b5 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 200 * ) ;
END NETS
END DESIGN
