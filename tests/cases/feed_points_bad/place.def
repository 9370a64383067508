VERSION 5.8 ;
DESIGN feed_points_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 250000 ) ;
SPECIALNETS 3 ;
- VDD_AON ( * VDD ) + USE POWER
  + ROUTED M9 2000 + SHAPE STRIPE ( 20000 1000 ) ( 20000 249000 ) ;
- VDD_SW ( * VDD ) + USE POWER
  + ROUTED M9 2000 + SHAPE STRIPE ( 14000 1000 ) ( 14000 249000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 2000 + SHAPE STRIPE ( 17000 1000 ) ( 17000 249000 ) ;
END SPECIALNETS
END DESIGN
