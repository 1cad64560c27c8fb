VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tpg_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1562400 529200 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 3251 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 521640 FS DO 3251 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- lane0_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 776960 3780 ) FS ;
- lane1_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 776960 461060 ) N ;
- cell_0 sg13g2_nand2_1 + PLACED ( 960 3780 ) N ;
- cell_1 sg13g2_nand2_1 + PLACED ( 1920 3780 ) N ;
- cell_2 sg13g2_buf_2 + PLACED ( 2880 3780 ) N ;
- cell_3 sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
END COMPONENTS
END DESIGN
