# SLVT on 14 of 50 cells (28%) and RVT on 15 (30%), both limits met exactly
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 52 ;
    - rvt_1 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - rvt_2 BUFx2_ASAP7_75t_R + PLACED ( 378 270 ) FS ;
    - rvt_3 BUFx2_ASAP7_75t_R + PLACED ( 756 270 ) FS ;
    - rvt_4 BUFx2_ASAP7_75t_R + PLACED ( 1134 270 ) FS ;
    - rvt_5 BUFx2_ASAP7_75t_R + PLACED ( 1512 270 ) FS ;
    - rvt_6 BUFx2_ASAP7_75t_R + PLACED ( 1890 270 ) FS ;
    - rvt_7 BUFx2_ASAP7_75t_R + PLACED ( 2268 270 ) FS ;
    - rvt_8 BUFx2_ASAP7_75t_R + PLACED ( 2646 270 ) FS ;
    - rvt_9 BUFx2_ASAP7_75t_R + PLACED ( 3024 270 ) FS ;
    - rvt_10 BUFx2_ASAP7_75t_R + PLACED ( 3402 270 ) FS ;
    - rvt_11 BUFx2_ASAP7_75t_R + PLACED ( 3780 270 ) FS ;
    - rvt_12 BUFx2_ASAP7_75t_R + PLACED ( 4158 270 ) FS ;
    - rvt_13 BUFx2_ASAP7_75t_R + PLACED ( 4536 270 ) FS ;
    - rvt_14 BUFx2_ASAP7_75t_R + PLACED ( 4914 270 ) FS ;
    - rvt_15 BUFx2_ASAP7_75t_R + PLACED ( 5292 270 ) FS ;
    - lvt_1 XOR2x1_ASAP7_75t_L + PLACED ( 5670 270 ) FS ;
    - lvt_2 XOR2x1_ASAP7_75t_L + PLACED ( 6048 270 ) FS ;
    - lvt_3 XOR2x1_ASAP7_75t_L + PLACED ( 6426 270 ) FS ;
    - lvt_4 XOR2x1_ASAP7_75t_L + PLACED ( 6804 270 ) FS ;
    - lvt_5 XOR2x1_ASAP7_75t_L + PLACED ( 7182 270 ) FS ;
    - lvt_6 XOR2x1_ASAP7_75t_L + PLACED ( 7560 270 ) FS ;
    - lvt_7 XOR2x1_ASAP7_75t_L + PLACED ( 7938 270 ) FS ;
    - lvt_8 XOR2x1_ASAP7_75t_L + PLACED ( 8316 270 ) FS ;
    - lvt_9 XOR2x1_ASAP7_75t_L + PLACED ( 8694 270 ) FS ;
    - lvt_10 XOR2x1_ASAP7_75t_L + PLACED ( 9072 270 ) FS ;
    - lvt_11 XOR2x1_ASAP7_75t_L + PLACED ( 9450 270 ) FS ;
    - lvt_12 XOR2x1_ASAP7_75t_L + PLACED ( 9828 270 ) FS ;
    - lvt_13 XOR2x1_ASAP7_75t_L + PLACED ( 10206 270 ) FS ;
    - lvt_14 XOR2x1_ASAP7_75t_L + PLACED ( 10584 270 ) FS ;
    - lvt_15 XOR2x1_ASAP7_75t_L + PLACED ( 10962 270 ) FS ;
    - lvt_16 XOR2x1_ASAP7_75t_L + PLACED ( 11340 270 ) FS ;
    - lvt_17 XOR2x1_ASAP7_75t_L + PLACED ( 11718 270 ) FS ;
    - lvt_18 XOR2x1_ASAP7_75t_L + PLACED ( 12096 270 ) FS ;
    - lvt_19 XOR2x1_ASAP7_75t_L + PLACED ( 12474 270 ) FS ;
    - lvt_20 XOR2x1_ASAP7_75t_L + PLACED ( 12852 270 ) FS ;
    - lvt_21 XOR2x1_ASAP7_75t_L + PLACED ( 13230 270 ) FS ;
    - slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 13608 270 ) FS ;
    - slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 13986 270 ) FS ;
    - slvt_3 INVx1_ASAP7_75t_SL + PLACED ( 14364 270 ) FS ;
    - slvt_4 INVx1_ASAP7_75t_SL + PLACED ( 14742 270 ) FS ;
    - slvt_5 INVx1_ASAP7_75t_SL + PLACED ( 15120 270 ) FS ;
    - slvt_6 INVx1_ASAP7_75t_SL + PLACED ( 15498 270 ) FS ;
    - slvt_7 INVx1_ASAP7_75t_SL + PLACED ( 15876 270 ) FS ;
    - slvt_8 INVx1_ASAP7_75t_SL + PLACED ( 16254 270 ) FS ;
    - slvt_9 INVx1_ASAP7_75t_SL + PLACED ( 16632 270 ) FS ;
    - slvt_10 INVx1_ASAP7_75t_SL + PLACED ( 17010 270 ) FS ;
    - slvt_11 INVx1_ASAP7_75t_SL + PLACED ( 17388 270 ) FS ;
    - slvt_12 INVx1_ASAP7_75t_SL + PLACED ( 17766 270 ) FS ;
    - slvt_13 INVx1_ASAP7_75t_SL + PLACED ( 18144 270 ) FS ;
    - slvt_14 INVx1_ASAP7_75t_SL + PLACED ( 18522 270 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 18900 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 19278 270 ) FS ;
END COMPONENTS
END DESIGN
