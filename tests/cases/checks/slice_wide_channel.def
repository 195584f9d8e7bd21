# Top with a wide channel and a wire on M8
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 366336 168480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6744 BY 1 STEP 54 0 ;
ROW ROW_614 asap7sc7p5t 1080 166860 N DO 6744 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lane_xi dmp_lane + FIXED ( 5184 95616 ) N ;
    - u_lane_xq dmp_lane + FIXED ( 5184 18624 ) N ;
    - u_lane_yi dmp_lane + FIXED ( 130176 95616 ) N ;
END COMPONENTS
NETS 1 ;
    - feed + USE SIGNAL
      + ROUTED M8 ( 50000 10000 ) ( 150000 * ) ;
END NETS
END DESIGN
