VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO small_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1000 BY 900 ;
END small_block
END LIBRARY
