VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dijon_wdrc
  FOREIGN dijon_wdrc 0 0 ;
  CLASS BLOCK ;
  SIZE 2947.68 BY 1855.98 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        POLYGON  0 1047.8 0.72 1047.8 0.72 1048 0 1048 ;
    END
