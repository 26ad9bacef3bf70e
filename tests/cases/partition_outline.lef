VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rpa_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 90 BY 90 ;
  SYMMETRY X Y ;
END rpa_port

END LIBRARY
