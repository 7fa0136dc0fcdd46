VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mps_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mps_part 0 0 ;
  SIZE 200 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 99.8 0 100.2 0.4 ;
    END
  END clk
END mps_part

END LIBRARY
