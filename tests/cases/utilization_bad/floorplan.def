VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN atc_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_inv0 INVx1_ASAP7_75t_R ;
    - u_inv1 INVx1_ASAP7_75t_R ;
    - u_inv2 INVx1_ASAP7_75t_R ;
    - u_inv3 INVx1_ASAP7_75t_R ;
    - u_inv4 INVx1_ASAP7_75t_R ;
    - u_inv5 INVx1_ASAP7_75t_R ;
    - u_inv6 INVx1_ASAP7_75t_R ;
    - u_inv7 INVx1_ASAP7_75t_R ;
    - u_inv8 INVx1_ASAP7_75t_R ;
    - u_inv9 INVx1_ASAP7_75t_R ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R ;
    - u_tap TAPCELL_ASAP7_75t_R ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
