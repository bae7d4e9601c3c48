VERSION 5.8 ;
MACRO cls_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 215.136 BY 110.16 ;
END cls_slice
END LIBRARY
