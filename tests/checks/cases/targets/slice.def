VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN media_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - monitor_corner INVx1_ASAP7_75t_SL + PLACED ( 15012 15120 ) N ;
    - spine_inverter INVx1_ASAP7_75t_L + PLACED ( 1026 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 5000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 14000 14000 ) ( 20000 20000 ) ;
END BLOCKAGES
NETS 2 ;
    - req_valid ( PIN req_valid ) ( spine_inverter A ) + USE SIGNAL ;
    - corner_wire ( monitor_corner Y ) + USE SIGNAL
      + ROUTED M2 ( 14500 16000 ) ( 18000 * ) ;
END NETS
END DESIGN
