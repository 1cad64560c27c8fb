s/^COMPONENTS 7 ;$/COMPONENTS 8 ;/
/^    - u_nand /a\
    - u_spare sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
