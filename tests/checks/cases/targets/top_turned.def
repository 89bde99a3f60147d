VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN media_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 445000 300000 ) ;
COMPONENTS 9 ;
    - u_slice0 media_slice + FIXED ( 0 170000 ) N ;
    - u_slice1 media_slice + FIXED ( 115000 170000 ) N ;
    - u_slice2 media_slice + FIXED ( 230000 170000 ) W ;
    - u_slice3 media_slice + FIXED ( 345000 170000 ) N ;
    - u_slice4 media_slice + FIXED ( 0 0 ) FS ;
    - u_slice5 media_slice + FIXED ( 115000 0 ) N ;
    - u_slice6 media_slice + FIXED ( 230000 0 ) FS ;
    - u_slice7 media_slice + FIXED ( 345000 0 ) FS ;
    - spine_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2052 135000 ) N ;
END COMPONENTS
END DESIGN
