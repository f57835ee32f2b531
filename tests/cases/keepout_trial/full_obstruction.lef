# Abstract with obstructions over the whole outline
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO qrec
  FOREIGN qrec 0 0 ;
  CLASS BLOCK ;
  SIZE 2591.04 BY 1727.46 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT  1309.82 0 1310.02 0.72 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 78.34 2070.64 84.34 ;
        RECT  0 478.34 2591.04 484.34 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 28.34 2070.64 34.34 ;
        RECT  0 528.34 2591.04 534.34 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2591.04 1727.46 ;
    LAYER Metal2 ;
     RECT  0 0 2591.04 1727.46 ;
    LAYER Metal3 ;
     RECT  0 0 2591.04 1727.46 ;
    LAYER Metal4 ;
     RECT  0 0 2591.04 1727.46 ;
    LAYER Metal5 ;
     RECT  0 0 2591.04 1727.46 ;
    LAYER TopMetal1 ;
     RECT  0 0 2591.04 1727.46 ;
    LAYER TopMetal2 ;
     RECT  0 0 2591.04 1727.46 ;
  END
END qrec
END LIBRARY
