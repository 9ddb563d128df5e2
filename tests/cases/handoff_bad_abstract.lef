VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fec_module
  FOREIGN fec_module 0 0 ;
  CLASS BLOCK ;
  SIZE 148.176 BY 108 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.016 0 74.04 0.4 ;
    END
  END core_clk
  PIN tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  130.6 0 130.624 0.4 ;
    END
  END tx_data[0]
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END tx_valid
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  10.0 0 10.024 0.4 ;
    END
  END spare
  PIN VDD
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  1.08 104.433 147.096 104.721 ;
    END
  END VDD
END fec_module

END LIBRARY
