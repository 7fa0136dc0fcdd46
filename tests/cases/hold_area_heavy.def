VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - first sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - second sg13g2_dfrbpq_1 + PLACED ( 12960 0 ) N ;
    - u_logic/_12_ sg13g2_nand2_1 + PLACED ( 25920 0 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 0 3780 ) FS ;
    - hold2 sg13g2_buf_1 + PLACED ( 2880 3780 ) FS ;
    - u_logic/hold3 sg13g2_buf_1 + PLACED ( 5760 3780 ) FS ;
    - threshold_buffer sg13g2_buf_1 + PLACED ( 8640 3780 ) FS ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 30000 0 ) N ;
END COMPONENTS
END DESIGN
