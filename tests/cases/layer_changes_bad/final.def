VERSION 5.8 ;
DESIGN mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA23
      NEW M3 ( 5000 1000 ) ( * 8000 ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M6 ( 1000 9000 ) ( 8000 * ) ;
END NETS
END DESIGN
