VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 13 ;
    - _000_ NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - _001_ NAND2x1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - _002_ NAND2x1_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
    - _003_ NAND2x1_ASAP7_75t_R + PLACED ( 9072 1080 ) N ;
    - _004_ NAND2x1_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - _005_ NAND2x1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - _006_ NAND2x1_ASAP7_75t_R + PLACED ( 8856 1080 ) N ;
    - _007_ NAND2x1_ASAP7_75t_R + PLACED ( 10152 1080 ) N ;
    - _008_ NAND2x1_ASAP7_75t_R + PLACED ( 11448 1080 ) N ;
    - _009_ NAND2x1_ASAP7_75t_R + PLACED ( 12744 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - hold1 BUFx4_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
END COMPONENTS
END DESIGN
