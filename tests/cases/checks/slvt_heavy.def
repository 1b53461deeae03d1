VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) N ;
    - fast_0 BUFx2_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - slow_0 BUFx2_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
    - slow_1 BUFx2_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - slow_2 BUFx2_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - slow_3 BUFx2_ASAP7_75t_L + PLACED ( 2160 810 ) FS ;
END COMPONENTS
END DESIGN
