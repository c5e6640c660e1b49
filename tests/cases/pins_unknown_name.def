# ==============================================================================
# pins_unknown_name.def    Pin table input with a pin of no interface
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 238864 159963 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 117516 48 ) N ;
    - eg_data[0] + NET eg_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 100236 159915 ) N ;
    - debug_probe + NET debug_probe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 59628 48 ) N ;
END PINS
END DESIGN
