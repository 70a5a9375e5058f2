VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 asap7sc7p5t 5022 5130 N DO 3500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5022 5400 FS DO 3500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_session\/bank0\/macro fakeram_256x128 + FIXED ( 20000 5130 ) N ;
- u_session\/bank1\/macro fakeram_256x128 + FIXED ( 36720 5130 ) N ;
- u_session\/bank2\/macro fakeram_256x128 + FIXED ( 60000 5130 ) N ;
END COMPONENTS
PINS 3 ;
- rd_arid[1] + NET rd_arid[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 10012 119900 ) N ;
- rd_arid[0] + NET rd_arid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -128 ) ( 16 128 ) + FIXED ( 10160 119872 ) N ;
- ntf_valid + NET ntf_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 20012 119900 ) N ;
END PINS
NETS 3 ;
- rd_arid[1] ( PIN rd_arid[1] ) + USE SIGNAL ;
- rd_arid[0] ( PIN rd_arid[0] ) + USE SIGNAL ;
- ntf_valid ( PIN ntf_valid ) + USE SIGNAL ;
END NETS
END DESIGN
