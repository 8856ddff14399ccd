VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
    - flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - flop7 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - flop8 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 540 ) FS ;
END COMPONENTS
END DESIGN
