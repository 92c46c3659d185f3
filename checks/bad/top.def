# ----------------------------------------------------------------------
# top.def
# Two lanes with a wide channel, and a delay cell of a repair name
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zfa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 asap7sc7p5t 10000 40000 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_lane0 zfa_lane + FIXED ( 10000 10000 ) N ;
- u_lane1 zfa_lane + FIXED ( 70000 10000 ) N ;
- u_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
- u_delay1 BUFx2_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
- u_delay2 BUFx2_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
- rebuffer0 HB1xp67_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
END COMPONENTS
END DESIGN
