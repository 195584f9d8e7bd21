# Lane far under its utilization, one SRAM in a wide core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 46000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 515 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 515 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_store fakeram7_256x34 + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7000 45958 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_store clk ) + USE SIGNAL
      + ROUTED M4 ( 1080 42504 ) ( 1080 45000 ) ;
END NETS
END DESIGN
