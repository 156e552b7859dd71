# Hand-written layout for the floorplan check: net n1 runs up M3 into the north-east keep-out,
# and one of the two cells is SLVT (50%, over the 25% target)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 407592 339660 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 100008 100008 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 100224 100008 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( u_a Y ) ( u_b A )
      + ROUTED M2 ( 100116 100143 ) ( 390000 * ) M2_M1_via
      NEW M3 ( 390000 100143 ) ( * 320000 ) ;
END NETS
END DESIGN
