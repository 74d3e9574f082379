VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pec_cluster
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 86.184 BY 135.0 ;
END pec_cluster

MACRO pec_router
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 68.904 BY 158.76 ;
END pec_router

END LIBRARY
