VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 660000 375000 ) ;
COMPONENTS 4 ;
  - u_bank_group0 tl1_bank_group + FIXED ( 5000 5000 ) N ;
  - u_bank_group1 tl1_bank_group + FIXED ( 165400 5000 ) N ;
  - u_bank_group2 tl1_bank_group + FIXED ( 325800 5000 ) N ;
  - u_bank_group3 tl1_bank_group + FIXED ( 486200 5000 ) N ;
END COMPONENTS
END DESIGN
