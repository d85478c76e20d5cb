VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pins_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209304 174420 ) ;
TRACKS X 16 DO 3270 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2725 STEP 64 LAYER M7 ;
TRACKS X 60 DO 4359 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2725 STEP 64 LAYER M6 ;
TRACKS X 12 DO 4361 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3634 STEP 48 LAYER M5 ;
TRACKS X 45 DO 5813 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 3634 STEP 48 LAYER M4 ;
PINS 4 ;
    - west_m4 + NET west_m4 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8124 ) N ;
    - west_m6 + NET west_m6 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + PLACED ( 42 8208 ) N ;
    - north_m5 + NET north_m5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61740 174378 ) N ;
    - south_m5 + NET south_m5 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5004 42 ) N ;
END PINS
END DESIGN
