VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_walker\/state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
- u_walker\/next_sel NAND2xp5_ASAP7_75t_SL + PLACED ( 2106 1080 ) N ;
- u_walker\/pick_or OR2x2_ASAP7_75t_SL + PLACED ( 3186 1080 ) N ;
- u_merge\/tag_eq XNOR2xp5_ASAP7_75t_SL + PLACED ( 4266 1080 ) N ;
- hold101 BUFx12f_ASAP7_75t_R + PLACED ( 5346 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 12000 1080 ) N ;
END COMPONENTS
END DESIGN
