# An abstract of another block, handed over in place of the partition's: the hand-off check must refuse it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dgb_spare
  FOREIGN dgb_spare 0 0 ;
  CLASS BLOCK ;
  SIZE 79.164 BY 158.22 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.104 0.24 79.128 ;
    END
  END clk
END dgb_spare

END LIBRARY
