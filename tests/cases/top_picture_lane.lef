VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ssa_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 52.272 BY 102.06 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 26.1 0 26.124 0.2 ;
    END
  END core_clk
END ssa_lane

END LIBRARY
