VERSION 5.8 ;
DESIGN macro_spacing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
COMPONENTS 1 ;
    - u_macro fakeram_256x128 + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
