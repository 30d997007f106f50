# RVT on 2 of 7 cells (28.6%). The taps, decaps and fillers are RVT and would lift it past 30% if counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - rvt_1 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - rvt_2 SDFHx1_ASAP7_75t_R + PLACED ( 378 270 ) FS ;
    - lvt_1 AO21x1_ASAP7_75t_L + PLACED ( 756 270 ) FS ;
    - lvt_2 AO21x1_ASAP7_75t_L + PLACED ( 1134 270 ) FS ;
    - lvt_3 AO21x1_ASAP7_75t_L + PLACED ( 1512 270 ) FS ;
    - lvt_4 AO21x1_ASAP7_75t_L + PLACED ( 1890 270 ) FS ;
    - lvt_5 AO21x1_ASAP7_75t_L + PLACED ( 2268 270 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 2646 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 3024 270 ) FS ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 3402 270 ) FS ;
    - tap_4 TAPCELL_ASAP7_75t_R + PLACED ( 3780 270 ) FS ;
    - tap_5 TAPCELL_ASAP7_75t_R + PLACED ( 4158 270 ) FS ;
    - tap_6 TAPCELL_ASAP7_75t_R + PLACED ( 4536 270 ) FS ;
    - decap_1 DECAPx4_ASAP7_75t_R + PLACED ( 4914 270 ) FS ;
    - decap_2 DECAPx4_ASAP7_75t_R + PLACED ( 5292 270 ) FS ;
    - decap_3 DECAPx4_ASAP7_75t_R + PLACED ( 5670 270 ) FS ;
    - decap_4 DECAPx4_ASAP7_75t_R + PLACED ( 6048 270 ) FS ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 6426 270 ) FS ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 6804 270 ) FS ;
END COMPONENTS
END DESIGN
