VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_slvt_icg ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 3 ;
    - u_icg ICGx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
