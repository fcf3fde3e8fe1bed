# Deliberate bad input for the utilization check: six flops in a core of
# 2.16 by 1.08 um, 75% utilization against 55 to 61%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sce_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 FS DO 40 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
END COMPONENTS
END DESIGN
