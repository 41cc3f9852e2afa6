VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drc_windows_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 227100 ) ( 136080 227100 ) ( 136080 125010 ) ( 227100 125010 ) ( 227100 0 ) ;
COMPONENTS 3 ;
    - u_bank_west fakeram_256x64 + FIXED ( 10000 10000 ) N ;
    - u_bank_east fakeram_256x64
      + FIXED ( 100000 50000 ) E ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
