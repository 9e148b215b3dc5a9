VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
SPECIALNETS 1 ;
    - VDD ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 10000 ) ( 80000 10000 )
      NEW met4 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( u1 Y ) ( u2 A )
      + ROUTED met1 ( 1000 1000 ) ( 9000 * ) M1M2_PR
      NEW met2 ( 9000 1000 ) ( * 5000 ) ;
    - b ( u3 Y ) ( u4 A )
      + ROUTED met1 ( 1000 3000 ) ( 9000 * ) ;
END NETS
END DESIGN
