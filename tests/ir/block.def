VERSION 5.8 ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 1 ;
- u1 INVx1_ASAP7_75t_R + PLACED ( 3000 4730 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 5000 ) ( 10000 5000 )
  NEW M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 4730 ) ( 10000 4730 )
  NEW M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 ) ;
END SPECIALNETS
END DESIGN
