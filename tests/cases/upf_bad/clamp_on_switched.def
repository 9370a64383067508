# Supply nets of the small top with one u_bank1 clamp on the switched rail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lyndhurst_atc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
SPECIALNETS 3 ;
    - VDD_AON ( u_pwr_ctrl.clamp_reg\[0\]$_SDFF_PP0_ VDD ) ( u_pwr_ctrl.clamp_reg\[1\]$_SDFF_PP0_ VDD )
      ( test_inverter VDD ) ( open0_gate VDD ) ( open0_buffer VDD ) ( reg1_inverter VDD ) ( open1_gate VDD )
      ( u_clamp0.g_bit\[0\].u_and VDD ) ( u_clamp0.g_bit\[1\].u_and VDD ) ( u_clamp0.g_bit\[2\].u_and VDD )
      ( u_clamp1.g_bit\[0\].u_and VDD ) ( b1_pa0_buffer VDD ) ( u_clamp1.g_bit\[1\].u_and VDD )
      + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 40000 ) ;
    - VDD_SW ( u_bank0 VDD ) ( u_bank1 VDD ) ( u_clamp1.g_bit\[2\].u_and VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 40000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 ) ;
END SPECIALNETS
END DESIGN
