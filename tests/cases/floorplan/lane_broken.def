# Broken lane floorplan for the floorplan check. Planted faults: one SRAM
# unturned with its pins west, in_data[0] on the east edge, clk on M6, a buffer
# over an SRAM, a plain flop, an open chain on scan_in[0] and no ports for
# chains 1 to 3.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104976 66960 ) ;
COMPONENTS 6 ;
    - u_store.u_sram_hi fakeram7_256x34 + FIXED ( 1080 1080 ) E ;
    - u_store.u_sram_lo fakeram7_256x34 + FIXED ( 43320 1080 ) N ;
    - chain_a SDFHx1_ASAP7_75t_L + PLACED ( 60012 30240 ) N ;
    - chain_b SDFHx1_ASAP7_75t_L + PLACED ( 61992 30240 ) N ;
    - plain_c DFFHQNx1_ASAP7_75t_L + PLACED ( 63990 30240 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 10044 3240 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -42 ) ( 16 42 )
        + PLACED ( 55932 66918 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 104934 30012 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90012 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 91020 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 92028 42 ) N ;
    - ext_data[0] + NET ext_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 104934 20016 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( chain_a CLK ) ( chain_b CLK ) ( plain_c CLK ) ( u_store.u_sram_hi clk ) ( u_store.u_sram_lo clk ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) ( plain_c D ) ( chain_a D ) ( chain_b D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_a SE ) ( chain_b SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - chain_a_q ( chain_a QN ) ( stray_buffer A ) + USE SIGNAL ;
    - chain_gap ( chain_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_b QN ) + USE SIGNAL ;
    - plain_q ( plain_c QN ) ( u_store.u_sram_hi ce_in ) + USE SIGNAL ;
    - ext_data[0] ( PIN ext_data[0] ) ( stray_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
