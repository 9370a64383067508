# Bad bank floorplan: east way facing outward, a cell in a keep-out, a pin on the north edge, a broken chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103248 92340 ) ;
ROW ROW_0 asap7sc7p5t 19980 1080 N DO 1166 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 19980 1350 FS DO 1166 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_page2m fakeram7_64x256 + FIXED ( 34992 44448 ) N ;
    - u_way0 fakeram_256x128 + FIXED ( 1080 7248 ) FN ;
    - u_way1 fakeram_256x128 + FIXED ( 85104 7248 ) FN ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 18900 7290 ) FS ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 60000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70500 92298 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 71000 42 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_b ( flop_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ( flop_c SE ) + USE SIGNAL ;
END NETS
END DESIGN
