VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO aou_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
END aou_slice

END LIBRARY
