VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hisq_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 2160 540 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 810 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 1080 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 1350 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 4968 540 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 7992 540 ) FS ;
    - gate INVx1_ASAP7_75t_R + PLACED ( 9990 810 ) N ;
END COMPONENTS
PINS 7 ;
    - beat_link[0] + NET beat_link[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 5004 150 ) N ;
    - result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -150 -12 ) ( 150 12 ) + PLACED ( 20000 29988 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 3084 150 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 30012 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -150 ) ( 12 150 ) + PLACED ( 30300 150 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M7 ( -18000 -144 ) ( 18000 144 ) + FIXED ( 20000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M6 ( -18000 -144 ) ( 18000 144 ) + FIXED ( 20000 25000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M6 288 + SHAPE STRIPE ( 2000 14000 ) ( 38000 14000 ) ;
    - VSS ( * VSS )
      + ROUTED M6 288 + SHAPE STRIPE ( 2000 25000 ) ( 38000 25000 ) ;
END SPECIALNETS
NETS 6 ;
    - beat_link[0] ( PIN beat_link[0] ) ( flop_a D )
      + ROUTED M6 ( 1000 15008 ) ( 30000 15008 ) ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - link ( flop_a QN ) ( flop_b D ) ( gate A ) ;
    - result_data[0] ( PIN result_data[0] ) ( flop_b QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( gate Y ) ;
END NETS
END DESIGN
