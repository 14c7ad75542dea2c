VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO monitor
  CLASS BLOCK ;
  FOREIGN monitor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 22.68 BY 21.6 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M1 ;
        RECT  3.996 21.516 4.014 21.6 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT  7.992 21.516 8.01 21.6 ;
    END
  END rst_n
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  12.024 21.516 12.042 21.6 ;
    END
  END start
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  16.02 21.516 16.038 21.6 ;
    END
  END done
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  22.596 4.158 22.68 4.176 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT  22.596 8.208 22.68 8.226 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  22.596 12.0 22.68 12.024 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  22.596 15.984 22.68 16.008 ;
    END
  END code[3]
  OBS
    LAYER M1 ;
      RECT  0 0 22.32 21.24 ;
    LAYER V1 ;
      RECT  0 0 22.32 21.24 ;
    LAYER M2 ;
      RECT  0 0 22.32 21.24 ;
    LAYER V2 ;
      RECT  0 0 22.32 21.24 ;
    LAYER M3 ;
      RECT  0 0 22.32 21.24 ;
    LAYER V3 ;
      RECT  0 0 22.32 21.24 ;
    LAYER M4 ;
      RECT  0 0 22.32 21.24 ;
  END
END monitor

END LIBRARY
