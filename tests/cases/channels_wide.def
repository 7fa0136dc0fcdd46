VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 260000 ) ;
ROW ROW_0 CoreSite 0 100000 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 103780 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 107560 N DO 958 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 111340 FS DO 958 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 115120 N DO 958 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_part0 mps_part + FIXED ( 0 0 ) N ;
    - u_part1 mps_part + FIXED ( 230000 0 ) N ;
    - u_part2 mps_part + FIXED ( 0 160000 ) N ;
    - u_part3 mps_part + FIXED ( 260000 160000 ) N ;
END COMPONENTS
END DESIGN
