# =============================================================================
# lookup_bank.lef  Abstract that names another macro
# =============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO range_indexer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 126.63 BY 126.63 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 63.000 126.500 63.024 126.630 ;
    END
  END core_clk
END range_indexer

END LIBRARY
