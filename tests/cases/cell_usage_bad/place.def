# Bad stage pair for the cell usage report, placement: two scan flops between ports, and nothing wrong yet
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_usage_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3510 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - stage_a\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - stage_b\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 1350 ) FS ;
    - output2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6480 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( stage_a\[0\]$_DFF_P_ CLK ) ( stage_b\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 Y ) ( stage_a\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _001_ ( stage_a\[0\]$_DFF_P_ QN ) ( _101_ A ) ( stage_b\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _002_ ( _101_ Y ) ( stage_b\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _003_ ( stage_b\[0\]$_DFF_P_ QN ) ( output2 A ) + USE SIGNAL ;
    - data_out ( output2 Y ) ( PIN data_out ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( stage_a\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( stage_a\[0\]$_DFF_P_ SE ) ( stage_b\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
