# Pin order case, rel1_valid east of channel 2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DESIGN hbmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 28000 2000 ) ;
PINS 13 ;
    - pclk0 + NET pclk0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 1000 96 ) N ;
    - rel1_valid + NET rel1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 7500 96 ) N ;
    - pclk1 + NET pclk1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 4000 96 ) N ;
    - rel2_valid + NET rel2_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 6000 96 ) N ;
    - pclk2 + NET pclk2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 7000 96 ) N ;
    - pclk3 + NET pclk3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 9000 96 ) N ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 12000 96 ) N ;
    - req0_ready + NET req0_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 13000 96 ) N ;
    - fclk + NET fclk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 14000 96 ) N ;
    - pclk4 + NET pclk4 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 17000 96 ) N ;
    - pclk5 + NET pclk5 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 20000 96 ) N ;
    - pclk6 + NET pclk6 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 23000 96 ) N ;
    - pclk7 + NET pclk7 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 26000 96 ) N ;
END PINS
END DESIGN
