VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sb_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 70.68 BY 142.29 ;
END sb_bank

END LIBRARY
