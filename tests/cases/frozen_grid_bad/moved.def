VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 232470 166050 ) ;
COMPONENTS 6 ;
    - PHY_EDGE_ROW_0_Left_255 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_lookup.u_tlb4k_way0.u_sram.u_macro fakeram_256x128 + FIXED ( 41080 41040 ) FN ;
    - u_lookup.u_tlb4k_way1.u_sram.u_macro fakeram_256x128 + FIXED ( 73018 41040 ) N ;
    - u_walk_unit.u_walk_cache.u_sram_low.u_macro fakeram7_128x64 + FIXED ( 214670 143328 ) N ;
    - config_reset$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 21330 90450 ) N ;
    - _40965_ INVx1_ASAP7_75t_R + PLACED ( 157464 2970 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 207144 164970 ) ( 213570 164970 )
      NEW M5 120 + SHAPE STRIPE ( 228372 1327 ) ( 228372 164544 )
      NEW M4 0 + SHAPE STRIPE ( 179772 124416 ) VIA45_1_2_58_58
      NEW M8 1920 + SHAPE STRIPE ( 4308 159480 ) ( 231652 159480 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 207144 164430 ) ( 213570 164430 )
      NEW M5 120 + SHAPE STRIPE ( 222972 1327 ) ( 222972 164544 )
      NEW M8 1920 + SHAPE STRIPE ( 4308 153080 ) ( 231652 153080 ) ;
END SPECIALNETS
END DESIGN
