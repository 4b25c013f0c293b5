VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tl1_bank_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 270 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
  - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
  - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 108 0 ) N ;
  - tap2 TAPCELL_ASAP7_75t_R + PLACED ( 216 0 ) N ;
  - tap3 TAPCELL_ASAP7_75t_R + PLACED ( 324 0 ) N ;
  - tap4 TAPCELL_ASAP7_75t_R + PLACED ( 432 0 ) N ;
  - tap5 TAPCELL_ASAP7_75t_R + PLACED ( 540 0 ) N ;
  - tap6 TAPCELL_ASAP7_75t_R + PLACED ( 648 0 ) N ;
  - tap7 TAPCELL_ASAP7_75t_R + PLACED ( 756 0 ) N ;
  - tap8 TAPCELL_ASAP7_75t_R + PLACED ( 864 0 ) N ;
  - tap9 TAPCELL_ASAP7_75t_R + PLACED ( 972 0 ) N ;
  - tap10 TAPCELL_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
  - tap11 TAPCELL_ASAP7_75t_R + PLACED ( 1188 0 ) N ;
  - tap12 TAPCELL_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
  - tap13 TAPCELL_ASAP7_75t_R + PLACED ( 1404 0 ) N ;
  - tap14 TAPCELL_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
  - tap15 TAPCELL_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
  - tap16 TAPCELL_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
  - tap17 TAPCELL_ASAP7_75t_R + PLACED ( 1836 0 ) N ;
  - tap18 TAPCELL_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
  - tap19 TAPCELL_ASAP7_75t_R + PLACED ( 2052 0 ) N ;
  - tap20 TAPCELL_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
  - tap21 TAPCELL_ASAP7_75t_R + PLACED ( 2268 0 ) N ;
  - tap22 TAPCELL_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
END COMPONENTS
END DESIGN
