VERSION 5.8 ;
DESIGN bfc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 853524 474120 ) ;
COMPONENTS 2 ;
    - u_tile\[0\] bfc_tile + FIXED ( 2160 2160 ) N ;
    - u_tile\[4\] bfc_tile + FIXED ( 2160 367740 ) FS ;
END COMPONENTS
END DESIGN
