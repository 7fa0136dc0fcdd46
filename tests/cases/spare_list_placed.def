VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_list_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 3780 ) ;
ROW ROW_0 CoreSite 0 0 N DO 62 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - spare_c00_or2 sg13g2_or2_1 + FIXED ( 0 0 ) N ;
    - spare_c00_flop0 sg13g2_sdfrbp_1 + FIXED ( 2880 0 ) N ;
    - spare_c00_tiehi sg13g2_tiehi + FIXED ( 21600 0 ) N ;
    - spare_c00_tielo0 sg13g2_tielo + FIXED ( 24000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_c00_high ( spare_c00_tiehi L_HI ) ( spare_c00_or2 A ) ( spare_c00_or2 B ) ;
    - spare_c00_low0 ( spare_c00_tielo0 L_LO ) ( spare_c00_flop0 CLK ) ( spare_c00_flop0 D )
      ( spare_c00_flop0 RESET_B ) ( spare_c00_flop0 SCD ) ( spare_c00_flop0 SCE ) ;
END NETS
END DESIGN
