VERSION 5.8 ;
MACRO rce_lane
  CLASS BLOCK ;
  SIZE 50.000 BY 20.000 ;
END rce_lane
MACRO STRIPCELL
  CLASS CORE ;
  SIZE 200.000 BY 2.000 ;
END STRIPCELL
END LIBRARY
