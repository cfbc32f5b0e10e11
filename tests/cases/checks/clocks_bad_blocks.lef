VERSION 5.8 ;
MACRO ec_lane
  CLASS BLOCK ;
  SIZE 85.104 BY 241.92 ;
END ec_lane
MACRO ec_estimator
  CLASS BLOCK ;
  SIZE 57.456 BY 241.92 ;
END ec_estimator
END LIBRARY
