# An abstract whose M2 obstruction still covers the pin data_out
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  19.916 4.988 20 5.012 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.2 4.2 5.8 5.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14.2 4.2 15.8 5.8 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0.2 0 20 10 ;
     RECT  0 0 0.2 4.9 ;
     RECT  0 5.1 0.2 10 ;
    LAYER M9 ;
     RECT  0 0 4.1 10 ;
     RECT  5.9 0 14.1 10 ;
     RECT  15.9 0 20 10 ;
     RECT  4.1 0 5.9 4.1 ;
     RECT  4.1 5.9 5.9 10 ;
     RECT  14.1 0 15.9 4.1 ;
     RECT  14.1 5.9 15.9 10 ;
  END
END block

END LIBRARY
