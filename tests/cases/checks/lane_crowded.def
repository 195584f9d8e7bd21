# Lane crowded past its utilization, with wires above M5
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14000 46000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 219 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 219 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_store fakeram7_256x34 + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7000 45958 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_store clk ) + USE SIGNAL
      + ROUTED M6 ( 7000 45000 ) ( 1080 * )
      NEW M4 ( 1080 42504 ) ( 1080 45000 ) ;
    - probe + USE SIGNAL
      + ROUTED M5 ( 10000 20000 ) ( 10000 30000 ) VIA56 ;
END NETS
END DESIGN
