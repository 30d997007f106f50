# SLVT on 2 of 7 cells (28.6%), one cell more than the limit allows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - rvt_1 NAND2x1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - rvt_2 NAND2x1_ASAP7_75t_R + PLACED ( 378 270 ) FS ;
    - rvt_3 NAND2x1_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
    - lvt_1 INVx2_ASAP7_75t_L + PLACED ( 1134 270 ) FS ;
    - lvt_2 INVx2_ASAP7_75t_L + PLACED ( 1512 270 ) FS ;
    - slvt_1 NOR2x1_ASAP7_75t_SL + PLACED ( 1890 270 ) FS ;
    - slvt_2 NOR2x1_ASAP7_75t_SL + PLACED ( 2268 270 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2646 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 3024 270 ) FS ;
END COMPONENTS
END DESIGN
