VERSION 5.8 ;
MACRO hortator
  CLASS BLOCK ;
  SIZE 289.17 BY 216.18 ;
END hortator
END LIBRARY
