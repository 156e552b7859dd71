# Hand-written excerpt of an ECO layout for the abstract check: tile 5 of band 0 mirrored (FN for N)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kgen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 401112 334260 ) ;
COMPONENTS 4 ;
    - u_band0_tile5.u_macro fakeram7_256x256 + FIXED ( 365688 45264 ) FN ;
    - u_poly_sram.u_macro fakeram7_64x21 + FIXED ( 7992 228528 ) FN ;
    - u_staging_sram.u_macro fakeram7_64x256
      + FIXED ( 2160 2160 ) FN ;
    - FILLER_0_1003 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 56322 2160 ) N ;
END COMPONENTS
END DESIGN
