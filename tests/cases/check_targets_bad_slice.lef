VERSION 5.8 ;
MACRO upr_slice
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
END upr_slice
END LIBRARY
