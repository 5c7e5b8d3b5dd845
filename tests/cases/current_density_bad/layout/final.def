VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ring_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER Metal2 ( -500 -500 ) ( 500 500 ) + FIXED ( 10000 19500 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 )
    NEW Metal2 1000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
    NEW Metal2 1000 + SHAPE STRIPE ( 5000 10000 ) ( 5000 20000 )
    NEW Metal1 0 + SHAPE STRIPE ( 10000 3780 ) Via1_XY ;
END SPECIALNETS

END DESIGN
