# an input pin with a supply statement that the drop-in step does not know
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hawkmoth
  FOREIGN hawkmoth 0 0 ;
  CLASS BLOCK ;
  SIZE 2846.02 BY 1778.88 ;
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.126000 LAYER met3 ;
    SUPPLYSENSITIVITY VDD ;
    PORT
      LAYER met3 ;
        RECT  0 889.29 1 889.59 ;
    END
  END pclk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  2.3 15.175 2843.72 16.775 ;
    END
  END VDD
END hawkmoth
END LIBRARY
