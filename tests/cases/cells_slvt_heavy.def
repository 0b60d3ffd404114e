VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flycatcher_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 223020 125820 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 14 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 14 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - cell_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 162 0 ) FS ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 378 0 ) FS ;
    - cell_3 INVx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 648 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 162 270 ) N ;
END COMPONENTS
END DESIGN
