VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mps_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1605120 1088640 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 3312 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_bank0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 7760 858060 ) N ;
- u_bank1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 911600 858060 ) FN ;
- u_map0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 7760 408240 ) N ;
- u_map1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1370000 100000 ) W ;
END COMPONENTS
END DESIGN
