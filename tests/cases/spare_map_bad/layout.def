VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 11 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
    - u_out INVx1_ASAP7_75t_R + PLACED ( 12042 10260 ) N ;
    - u_reg SDFHx1_ASAP7_75t_R + PLACED ( 14040 10260 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 20034 20250 ) FS ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 20466 20250 ) FS ;
    - spare_00_inv_1 INVx2_ASAP7_75t_R + PLACED ( 20898 20250 ) FS ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 21492 20250 ) FS ;
    - spare_00_ff_1 SDFHx1_ASAP7_75t_R + PLACED ( 22032 20250 ) FS ;
    - spare_01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 180036 80190 ) N ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 180468 80190 ) N ;
    - spare_01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 180900 80190 ) N ;
END COMPONENTS
END DESIGN
