VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280260 210870 ) ;
PINS 12 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -1000 -104364 ) ( 1000 104364 )
        + FIXED ( 246130 105435 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -1000 -104364 ) ( 1000 104364 )
        + FIXED ( 271130 105435 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 173724 42 ) N ;
    - dp_n2s_in[0] + NET dp_n2s_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110172 210828 ) N ;
    - dp_n2s_out[0] + NET dp_n2s_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110172 42 ) N ;
    - dp_s2n_in[0] + NET dp_s2n_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 110224 35 ) N ;
    - dp_s2n_out[0] + NET dp_s2n_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 110224 210835 ) N ;
    - mg_in_tvalid + NET mg_in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 280218 6348 ) N ;
    - mg_irq + NET mg_irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 280218 105756 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 9552 35 ) N ;
    - tr_in_tdata[0] + NET tr_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 19216 ) N ;
    - tr_in_tvalid + NET tr_in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 6348 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 270930 190944 ) VIA45_1_2_58_58
      NEW M9 2000 + SHAPE STRIPE ( 246130 1071 ) ( 246130 209799 )
      NEW M8 2000 + SHAPE STRIPE ( 7108 198935 ) ( 277652 198935 )
      NEW M8 2000 + SHAPE STRIPE ( 7108 148935 ) ( 277652 148935 )
      NEW M8 0 + SHAPE STRIPE ( 246130 198935 ) via8_9_2000_2000_17_18_114_114 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 271130 1071 ) ( 271130 209799 )
      NEW M8 2000 + SHAPE STRIPE ( 4408 173935 ) ( 274952 173935 )
      NEW M8 2000 + SHAPE STRIPE ( 4408 123935 ) ( 274952 123935 ) ;
END SPECIALNETS
END DESIGN
