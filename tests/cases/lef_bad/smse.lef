# abstract of smse with the seven faults that expected.txt finds against smse.def
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO smse
  FOREIGN smse 0 0 ;
  CLASS BLOCK ;
  SIZE 280.26 BY 211.14 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.712 0 173.736 0.084 ;
    END
  END clk_core
  PIN dp_n2s_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.16 210.786 110.184 210.87 ;
    END
  END dp_n2s_in[0]
  PIN dp_n2s_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.16 0 110.184 0.084 ;
    END
  END dp_n2s_out[0]
  PIN dp_s2n_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  110.208 0 110.24 0.07 ;
    END
  END dp_s2n_in[0]
  PIN dp_s2n_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  110.208 210.8 110.24 210.87 ;
    END
  END dp_s2n_out[0]
  PIN mg_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  280.176 6.336 280.26 6.36 ;
    END
  END mg_in_tvalid
  PIN mg_irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.176 105.744 280.26 105.768 ;
    END
  END mg_irq
  PIN tr_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 19.2 0.07 19.232 ;
    END
  END tr_in_tdata[0]
  PIN tr_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.496 0.084 8.52 ;
    END
  END tr_in_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  245.13 1.071 247.13 209.799 ;
    END
    PORT
      LAYER M8 ;
        RECT  7.108 197.935 277.652 199.935 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  270.13 1.071 272.13 209.799 ;
    END
    PORT
      LAYER M8 ;
        RECT  4.408 172.935 274.952 174.935 ;
    END
    PORT
      LAYER M8 ;
        RECT  4.408 122.935 274.952 124.935 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  1.08 1.08 279.18 209.79 ;
    LAYER M2 ;
     RECT  1.08 1.08 279.18 209.79 ;
    LAYER M4 ;
     RECT  0.2 0.2 280.06 210.67 ;
    LAYER M5 ;
     RECT  0.2 0.2 280.06 210.67 ;
    LAYER M6 ;
     RECT  0.2 0.2 280.06 210.67 ;
    LAYER M7 ;
     RECT  0.2 0.2 280.06 210.67 ;
    LAYER M9 ;
     RECT  245.13 1.071 247.13 209.799 ;
  END
END smse

END LIBRARY
