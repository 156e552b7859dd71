# Hand-written excerpt of the block abstract for the abstract check: four pins, one strap and a few obstructions
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kgen
  FOREIGN kgen 0 0 ;
  CLASS BLOCK ;
  SIZE 401.112 BY 334.26 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 167.52 0.192 167.544 ;
    END
  END core_clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 0 143.16 0.192 ;
    END
  END irq
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.672 0 42.696 0.192 ;
    END
  END m_axis_tdata[3]
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.272 0.192 100.296 ;
    END
  END s_axis_tdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  397.36 0 398.96 334.26 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  2.16 299.421 365.112 332.109 ;
    LAYER M3 ;
     RECT  364.215 298.26 365.112 331.847 ;
    LAYER M4 ;
     RECT  365.688 45.264 398.938 298.26 ;
    LAYER M5 ;
     RECT  369.6 2.407 369.912 298.26 ;
    LAYER M6 ;
     RECT  328.747 299.529 392.232 300.201 ;
    LAYER M7 ;
     RECT  370.088 2.913 371.432 332.16 ;
    LAYER M9 ;
     RECT  394.16 0 398.96 334.26 ;
  END
END kgen

END LIBRARY
