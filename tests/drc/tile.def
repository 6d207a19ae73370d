VERSION 5.8 ;
DESIGN bfc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203796 104220 ) ;
COMPONENTS 1 ;
    - u_bank.g_bucket\[0\].u_sram.u_mem fakeram_256x128 + FIXED ( 101276 2160 ) N ;
END COMPONENTS
END DESIGN
