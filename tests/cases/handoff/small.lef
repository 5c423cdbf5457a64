VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 4 1 5 ;
    END
  END clk
END small

END LIBRARY
