VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_clean ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_filler FILLERxp5_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - u_bank_0.u_tag_b.u_macro fakeram_256x64 + FIXED ( 8000 8000 ) N ;
END COMPONENTS
END DESIGN
