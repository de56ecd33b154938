VERSION 5.8 ;
MACRO case_block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0 2 10 ;
    END
  END VDD
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.1 1.05 ;
    END
  END a
  OBS
    LAYER M1 ;
      RECT  0 0 20 10 ;
  END
END case_block
END LIBRARY
