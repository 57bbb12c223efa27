VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic_stage ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 3 ;
    - u_near sg13g2_nand2_1 + PLACED ( 130000 300000 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 390000 20000 ) N ;
    - u_lost sg13g2_buf_2 + UNPLACED ;
END COMPONENTS
END DESIGN
