VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN media_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110052 100170 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2038 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t 0 99900 FS DO 2038 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_buffer fakeram_256x128 + FIXED ( 0 16020 ) N ;
    - u_way0 fakeram_256x64 + FIXED ( 80000 80000 ) N ;
    - u_way1 fakeram_256x64 + FIXED ( 20000 13000 ) W ;
    - held_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 5000 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 40000 5000 ) N ;
    - stray_cell INVx1_ASAP7_75t_L + PLACED ( 100000 95000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 88 )
        + FIXED ( 55012 0 ) N ;
    - req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 88 )
        + FIXED ( 20012 100170 ) S ;
    - media_out_data[0] + NET media_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 0 ) ( 12 88 )
        + FIXED ( 90012 100170 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 88 )
        + FIXED ( 60012 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 88 )
        + FIXED ( 61012 0 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M1 RECT ( 78948 69120 ) ( 110052 100170 ) ;
    - LAYER M2 RECT ( 78948 69120 ) ( 110052 100170 ) ;
    - LAYER M4 RECT ( 78948 69120 ) ( 110052 100170 ) ;
    - PLACEMENT RECT ( 78948 69120 ) ( 110052 100170 ) ;
END BLOCKAGES
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - core_clk ( PIN core_clk ) ( chain_flop CLK ) ( held_flop CLK ) ;
    - chain_q ( chain_flop QN ) ( held_flop D ) ;
END NETS
END DESIGN
