VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 198072 141480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3628 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 140130 FS DO 3628 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - g_way_4k\[0\].u_macro fakeram_256x128 + FIXED ( 41080 28656 ) N ;
    - g_way_4k\[1\].u_macro fakeram_256x128 + FIXED ( 63338 28656 ) N ;
    - g_way_4k\[2\].u_macro fakeram_256x128 + FIXED ( 80058 28656 ) FN ;
    - g_way_4k\[3\].u_macro fakeram_256x128 + FIXED ( 102316 28656 ) N ;
    - g_way_64k\[0\].u_macro fakeram_256x128 + FIXED ( 119036 28656 ) FN ;
    - g_way_64k\[1\].u_macro fakeram_256x128 + FIXED ( 141294 28656 ) N ;
    - g_way_2m\[0\].u_macro fakeram_256x128 + FIXED ( 158014 28656 ) FN ;
    - g_way_2m\[1\].u_macro fakeram_256x128 + FIXED ( 180272 28656 ) N ;
    - g_cache\[0\].u_macro fakeram7_128x64 + FIXED ( 112832 110000 ) FN ;
    - g_cache\[1\].u_macro fakeram7_128x64 + FIXED ( 138192 118800 ) N ;
    - g_cache\[2\].u_macro fakeram7_128x64 + FIXED ( 154912 118800 ) FN ;
    - g_cache\[3\].u_macro fakeram7_128x64 + FIXED ( 180272 118800 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - buffer_in_halo BUFx2_ASAP7_75t_R + PLACED ( 40500 60000 ) N ;
END COMPONENTS
PINS 8 ;
    - fill_in_data[0] + NET fill_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 3084 141445 ) N ;
    - fill_out_data[0] + NET fill_out_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -35 ) ( 12 35 )
        + FIXED ( 3180 35 ) N ;
    - walk_req_valid + NET walk_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 35 70000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -35 ) ( 12 35 )
        + FIXED ( 35 70740 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 35 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -35 ) ( 12 35 )
        + FIXED ( 35 61000 ) N ;
    - VDD + NET VDD + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -35 ) ( 12 35 )
        + FIXED ( 2800 70740 ) N ;
    - VSS + NET VSS + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -35 ) ( 12 35 )
        + FIXED ( 6000 70740 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
