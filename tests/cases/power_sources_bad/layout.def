VERSION 5.8 ;
DESIGN mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 112000 104000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 100000 FS DO 2000 BY 1 STEP 54 0 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 27000 1080 ) ( 27000 100270 )
    NEW M9 1600 + SHAPE STRIPE ( 77000 1080 ) ( 77000 100270 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 52000 1080 ) ( 52000 100270 )
    NEW M9 1600 + SHAPE STRIPE ( 102000 1080 ) ( 102000 100270 ) ;
END SPECIALNETS
END DESIGN
