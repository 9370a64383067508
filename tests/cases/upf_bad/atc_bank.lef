# Abstract of a small partition for the power intent check: two result bits, a valid and a clock
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO atc_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN atc_bank 0 0 ;
  SIZE 20.52 BY 19.44 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.2 19.2 10.32 19.44 ;
    END
  END clk
  PIN lk_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.2 19.2 4.32 19.44 ;
    END
  END lk_valid[0]
  PIN lk_valid[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.4 19.2 5.52 19.44 ;
    END
  END lk_valid[1]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.2 19.2 13.32 19.44 ;
    END
  END res_valid
  PIN res_pa[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.4 19.2 14.52 19.44 ;
    END
  END res_pa[0]
  PIN res_pa[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.6 19.2 15.72 19.44 ;
    END
  END res_pa[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 16.2 19.44 16.488 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 13.5 19.44 13.788 ;
    END
  END VSS
END atc_bank

END LIBRARY
