# Written by tests/cases/views/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 3 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 2000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 84 )
        + PLACED ( 4000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -84 ) ( 12 0 )
        + PLACED ( 10000 10000 ) N ;
END PINS
NETS 1 ;
    - data_in ( PIN data_in ) + USE SIGNAL
      + ROUTED M1 ( 2000 500 ) ( 3000 * )
      NEW M2 ( 2000 500 ) ( * 900 )
      NEW M3 ( 2000 900 ) ( 2500 * ) ;
END NETS
END DESIGN
