VERSION 5.8 ;
MACRO srsf_ru
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 30 ;
END srsf_ru
END LIBRARY
